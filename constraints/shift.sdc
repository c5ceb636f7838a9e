# BOUND
# The crossings and asynchronous inputs keep the functional period's bound:
# 10 ns on the 100 MHz chips, 8 ns on the speed grade (LACEWING_PERIOD_NS).
set adc_period 10.0
if {[info exists ::env(LACEWING_PERIOD_NS)]} {
    set adc_period $::env(LACEWING_PERIOD_NS)
}

# CLOCKS
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# MODE
# Shift mode: scan muxes and reset bypass on.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# CHAIN PORTS
# Chains 0 to 7 shift on adc_clk and chain 8 on spi_sck, and each chain's ports
# are timed on its own clock. The tester keeps the functional port budgets.
set adc_chain_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
set adc_chain_outputs [get_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]}]
set_input_delay -clock adc_clk -max 4.5 $adc_chain_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_chain_inputs
set_output_delay -clock adc_clk -max 4.0 $adc_chain_outputs
set_output_delay -clock adc_clk -min 0.0 $adc_chain_outputs

set_input_delay -clock spi_sck -max 4.5 [get_ports {adc_data[8]}]
set_input_delay -clock spi_sck -min 1.0 [get_ports {adc_data[8]}]
set_output_delay -clock spi_sck -max 4.0 [get_ports {out_data[8]}]
set_output_delay -clock spi_sck -min 0.0 [get_ports {out_data[8]}]

# OTHER STREAM AND ADC PORTS
set adc_other_inputs [get_ports {adc_data[9] adc_data[10] adc_data[11] adc_chan}]
set stream_other_outputs [get_ports {out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] out_valid out_chan}]
set_input_delay -clock adc_clk -max 4.5 $adc_other_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_other_inputs
set_output_delay -clock adc_clk -max 4.0 $stream_other_outputs
set_output_delay -clock adc_clk -min 0.0 $stream_other_outputs

# out_clk carries adc_clk but is not a clock in this mode, so only its delay from the clock pin is bounded.
set_max_delay $adc_period -to [get_ports out_clk]

source constraints/host.sdc
source constraints/board.sdc
