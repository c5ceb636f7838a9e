kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# 2% per rail at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.0

# CORE CLOCK
# The 125 MHz speed grade: the ADC forwards 125 MHz (62.5 MS/s per channel).
# Scan shift and the host keep the clocks of the 100 MHz chip.
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# HOST CLOCK
[[timing.clock]]
name = "spi_sck"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# FORWARDED AND OTHER CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# ADC BUS
[[timing.port]]
name = ["adc_data*", "adc_chan"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# OUTPUT STREAM
[[timing.port]]
name = ["out_data*", "out_valid", "out_chan"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

# HOST
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 8000

# The chip's ports are its bond pads on TopMetal2, so signal layers (Metal1 to
# Metal5) are held by the floorplan rules, not here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# DIE OUTLINE
# 52% core utilization of at most about 2.44 mm2 of cells and 11 macros
# (the 100 MHz chip's 2.29 mm2 with up to a fifth more cell area), die 1.4 to 1
[[goal]]
figure = "die_area_um2"
max = 8300000

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_transform_cycles"
max = 7500

[[goal]]
figure = "bench_max_band_service_cycles"
max = 16384

[[goal]]
figure = "bench_max_latency_cycles"
max = 32

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_run_to_run_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# PEAK WORKLOAD
# The power of the peak workload is that of the workload run's busy stretch,
# from the first interval in which every unit is busy to the end of the run.
[power]
from_ns = "workload_busy_from_ns"
to_ns = "workload_busy_to_ns"
