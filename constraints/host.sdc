# SPI PORTS
# Mode 0: the host drives MOSI and CS_N from the falling SCK edge, and the chip
# samples them on the rising one, half a period later.
set_input_delay -clock spi_sck -clock_fall -max 8.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO changes on the falling edge and is sampled by the host on the next rising one.
set_output_delay -clock spi_sck -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# CONTROL PORTS
# rst_n asserts asynchronously and is released through synchronizers, so only its delay is bounded.
set_max_delay $adc_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold to keep.
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host samples on its own clock, so only its delay is bounded.
set_max_delay $adc_period -ignore_clock_latency -to [get_ports irq]
# irq has no capturing clock, so there is no hold to keep.
set_false_path -hold -to [get_ports irq]

# CLOCK CROSSINGS
# Every path between spi_sck and adc_clk runs between these registers. Each is a
# level into a synchronizer, or a word held steady while the toggle that
# qualifies it passes a synchronizer, so only the delay is bounded.
set spi_levels [get_cells {u_core.u_host.u_spi.req_toggle* u_core.u_host.u_spi.core_reset_bit* u_core.u_host.u_spi.late_toggle*}]
set core_synchronizers [get_cells {u_core.u_host.u_crossing.u_req_sync.first_stage* u_core.u_host.u_crossing.u_control_sync.first_stage* u_core.u_host.u_crossing.u_late_sync.first_stage*}]
set request_fields [get_cells {u_core.u_host.u_spi.req_we* u_core.u_host.u_spi.req_first* u_core.u_host.u_spi.req_addr* u_core.u_host.u_spi.req_wdata*}]
set command_registers [get_cells u_core.u_host.u_crossing.cmd_*]
set acknowledge [get_cells u_core.u_host.u_crossing.ack_toggle*]
set spi_synchronizer [get_cells u_core.u_host.u_spi.u_ack_sync.first_stage*]
set read_word [get_cells u_core.u_host.u_crossing.read_data*]
set transmit_register [get_cells u_core.u_host.u_spi.transmit*]

# Request toggle, core-reset bit and late-read toggle into their adc_clk synchronizers.
set_max_delay $adc_period -ignore_clock_latency -from $spi_levels -to $core_synchronizers
# The synchronizers take these levels at any phase, so there is no hold to keep.
set_false_path -hold -from $spi_levels -to $core_synchronizers

# Request fields, held from the toggle until the answer, into the command registers.
set_max_delay $adc_period -ignore_clock_latency -from $request_fields -to $command_registers
# The fields are loaded two adc_clk edges after the toggle is synchronized, so there is no hold to keep.
set_false_path -hold -from $request_fields -to $command_registers

# Acknowledge toggle into its spi_sck synchronizer.
set_max_delay $adc_period -ignore_clock_latency -from $acknowledge -to $spi_synchronizer
# The synchronizer takes the toggle at any phase, so there is no hold to keep.
set_false_path -hold -from $acknowledge -to $spi_synchronizer

# Read word, held from the acknowledge until the next request, into the SPI shift register.
set_max_delay $adc_period -ignore_clock_latency -from $read_word -to $transmit_register
# The word is loaded two spi_sck edges after the acknowledge is synchronized, so there is no hold to keep.
set_false_path -hold -from $read_word -to $transmit_register
