library (lacewing_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("IOVDD", 1.08);
  voltage_map("IOVSS", 0.00);
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);

  cell ("lacewing") {
    pg_pin("IOVDD") {
      pg_type : primary_power;
      voltage_name : "IOVDD";
    }
    pg_pin("IOVSS") {
      pg_type : primary_ground;
      voltage_name : "IOVSS";
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.2440;
    }
  }
}
