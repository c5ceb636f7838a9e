# MODEL IN ITS BOARD
read_liberty $::env(CHECK_CELLS)
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_CONTEXT)
link_design $::env(CHECK_NAME)_board

# PORT CONSTRAINTS OF FUNC MODE
# These repeat the port lines of the func constraints, since those also name
# cells inside the chip. The period is the chip's, as the constraints take it.
set adc_period 10.0
if {[info exists ::env(LACEWING_PERIOD_NS)]} {
    set adc_period $::env(LACEWING_PERIOD_NS)
}
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
create_generated_clock -name out_clk -source [get_ports adc_clk] -divide_by 1 [get_ports out_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set adc_inputs [get_ports {adc_data[*] adc_chan}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

set stream_outputs [get_ports {out_data[*] out_valid out_chan}]
set_output_delay -clock out_clk -max 4.0 $stream_outputs
set_output_delay -clock out_clk -min 0.0 $stream_outputs

set_input_delay -clock spi_sck -clock_fall -max 8.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# The model's setup and hold values hold the on-chip variation, but its delay
# arcs do not, so the 5% is applied to them here as an integrator must.
set_timing_derate -early -cell_delay 0.95 [get_cells chip]
set_timing_derate -late -cell_delay 1.05 [get_cells chip]

# WORST SLACK OF EACH PORT
set out [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        foreach path $paths {
            puts $out "$name\t$delay\t[get_property $path slack]"
        }
    }
}
close $out
