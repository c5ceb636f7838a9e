// Chip top: pad ring around the core.
module lacewing #(
    parameter NUM_BANDS = 4
) (
    input          adc_clk,
    input  [11:0]  adc_data,
    input          adc_chan,
    output         out_clk,
    output [15:0]  out_data,
    output         out_valid,
    output         out_chan,
    input          spi_sck,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    input          rst_n,
    output         irq,
    input          scan_mode,
    input          scan_en
);

    // PAD SIDE OF THE INPUTS
    // The pad models declare their pad pin inout, so inputs reach them through wires.
    wire adc_clk_pad;
    wire [11:0] adc_data_pad;
    wire adc_chan_pad;
    wire spi_sck_pad;
    wire spi_cs_n_pad;
    wire spi_mosi_pad;
    wire rst_n_pad;
    wire scan_mode_pad;
    wire scan_en_pad;

    assign adc_clk_pad = adc_clk;
    assign adc_data_pad = adc_data;
    assign adc_chan_pad = adc_chan;
    assign spi_sck_pad = spi_sck;
    assign spi_cs_n_pad = spi_cs_n;
    assign spi_mosi_pad = spi_mosi;
    assign rst_n_pad = rst_n;
    assign scan_mode_pad = scan_mode;
    assign scan_en_pad = scan_en;

    // CORE SIDE OF THE PADS
    wire adc_clk_core;
    wire [11:0] adc_data_core;
    wire adc_chan_core;
    wire out_clk_core;
    wire [15:0] out_data_core;
    wire out_valid_core;
    wire out_chan_core;
    wire spi_sck_core;
    wire spi_cs_n_core;
    wire spi_mosi_core;
    wire spi_miso_core;
    wire rst_n_core;
    wire irq_core;
    wire scan_mode_core;
    wire scan_en_core;

    // WEST: ADC BUS
    (* keep *) sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk_pad), .p2c(adc_clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data_pad[0]), .p2c(adc_data_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data_pad[1]), .p2c(adc_data_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data_pad[2]), .p2c(adc_data_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data_pad[3]), .p2c(adc_data_core[3]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data_pad[4]), .p2c(adc_data_core[4]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data_pad[5]), .p2c(adc_data_core[5]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data_pad[6]), .p2c(adc_data_core[6]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data_pad[7]), .p2c(adc_data_core[7]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data_pad[8]), .p2c(adc_data_core[8]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data_pad[9]), .p2c(adc_data_core[9]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data_pad[10]), .p2c(adc_data_core[10]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data_pad[11]), .p2c(adc_data_core[11]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_chan (.pad(adc_chan_pad), .p2c(adc_chan_core));

    // EAST: OUTPUT STREAM
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_core[8]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_core[9]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_core[10]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_core[11]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_core[12]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_core[13]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_core[14]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_core[15]));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
    (* keep *) sg13g2_IOPadOut30mA u_pad_out_chan (.pad(out_chan), .c2p(out_chan_core));

    // NORTH: HOST AND CONTROL
    (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck_pad), .p2c(spi_sck_core));
    (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode_pad), .p2c(scan_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_core));

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

    // FORWARDED CLOCK
    assign out_clk_core = adc_clk_core;

    lacewing_core #(
        .NUM_BANDS(NUM_BANDS)
    ) u_core (
        .clk(adc_clk_core),
        .sck(spi_sck_core),
        .rst_n(rst_n_core),
        .scan_mode(scan_mode_core),
        .scan_en(scan_en_core),
        .adc_data(adc_data_core),
        .adc_chan(adc_chan_core),
        .out_data(out_data_core),
        .out_valid(out_valid_core),
        .out_chan(out_chan_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .spi_miso(spi_miso_core),
        .irq(irq_core)
    );

endmodule
