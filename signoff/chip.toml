# PLATFORM
# The kit's lists with the pads and bond pads added, since the layout holds the pad ring.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# CORNERS
# The pads have Liberty of their own, at the I/O supply of 3.3 V nominal.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
# Each chip's configuration names its modes, since the speed grade gives its
# constraints the period as a variable.

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SHIFT MODE PORTS
# The locked budgets hold in func. In shift the scan data rides on the same pins,
# so the same budgets are kept there against each chain's clock.
[[timing.port]]
name = ["adc_data*", "adc_chan"]
modes = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["out_data*", "out_valid", "out_chan"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_chan/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 8 pF lies above the pads' own capacitance limit of 0.7 to 2.63 pF, though their delay tables reach 30 pF"

# CROSSINGS
# The pad reset asserts everywhere at once and is released through a
# synchronizer in each adc_clk domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.u_pad_sync.*", "u_core.u_host.u_host_reset.*"]
modes = ["func"]
reason = "the pad reset reaches the adc_clk side only through its two reset synchronizers"

# The SPI side has no clock between frames, so its reset asserts and releases
# asynchronously. The interface requires spi_cs_n high while rst_n is released,
# so no spi_sck edge can meet the release.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host.u_spi.*"]
modes = ["func"]
reason = "SPI-domain reset released with spi_sck stopped and spi_cs_n high, as the interface specification requires; a synchronizer would lose the first bits of the first frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.req_toggle", "u_core.u_host.u_spi.core_reset_bit", "u_core.u_host.u_spi.late_toggle", "u_core.u_host.u_crossing.ack_toggle"]
reason = "request, core-reset and late-read levels into adc_clk, and the acknowledge level into spi_sck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.req_we", "u_core.u_host.u_spi.req_first", "u_core.u_host.u_spi.req_addr", "u_core.u_host.u_spi.req_wdata"]
to = ["u_core.u_host.u_crossing.cmd_*"]
reason = "request fields held steady from the request toggle until its acknowledge; loaded after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_crossing.read_data"]
to = ["u_core.u_host.u_spi.transmit"]
reason = "read word held steady from the acknowledge toggle until the next request; loaded after the toggle has passed its synchronizer"

# SCAN
# The flops are swapped for scan flops after the floorplan and stitched after
# the first placement, so the synthesized netlist has neither. Chain k leaves
# on out_data[k] through the RTL's scan muxes.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by the layout flow; in functional mode the muxes pass the stream"
