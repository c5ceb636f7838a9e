# PERIOD
# The 100 MHz chips run adc_clk at 10 ns. The 125 MHz speed grade sets
# LACEWING_PERIOD_NS to 8.0 in its flow settings and sign-off modes. The same
# period bounds the crossings and asynchronous inputs (constraints/host.sdc).
set adc_period 10.0
if {[info exists ::env(LACEWING_PERIOD_NS)]} {
    set adc_period $::env(LACEWING_PERIOD_NS)
}

# CLOCKS
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# out_clk is adc_clk passed through to the east pads, and the board captures the stream on it.
create_generated_clock -name out_clk -source [get_ports adc_clk] -divide_by 1 [get_ports out_clk]

# MODE
# Placement and repair leave the scan controls free so that shift paths also get hold repair.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
    # Functional mode: scan muxes and reset bypass off.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: every flop loads its functional input.
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay -clock adc_clk 0.0 [get_ports scan_en]
}

# ADC BUS
set adc_inputs [get_ports {adc_data[*] adc_chan}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# adc_data[8] reaches the spi_sck domain only at the scan input of chain 8's
# first flop, which scan_en deselects in functional mode, so only a bound is
# kept. A falling spi_sck edge can come 4 ns after an adc_clk edge at 8 ns.
# The scan flops exist once the floorplan has swapped them in.
set chain_8_head [get_pins -quiet -of_objects [all_registers -clock spi_sck -cells] -filter "name == SCD"]
if {[llength $chain_8_head]} {
    set_max_delay $adc_period -ignore_clock_latency -from [get_ports {adc_data[8]}] -to $chain_8_head
    # The scan input is not selected in functional mode, so there is no hold to keep.
    set_false_path -hold -from [get_ports {adc_data[8]}] -to $chain_8_head
}

# OUTPUT STREAM
set stream_outputs [get_ports {out_data[*] out_valid out_chan}]
set_output_delay -clock out_clk -max 4.0 $stream_outputs
set_output_delay -clock out_clk -min 0.0 $stream_outputs

source constraints/host.sdc
source constraints/board.sdc
