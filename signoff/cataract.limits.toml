# Cataract-SCC block limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size: the first synthesis at four lanes corrected the estimate of 50,000 placed cells to about 97,000 synthesized cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.150

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1223
uncertainty_ns = [0.005, 0.034]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.2447
uncertainty_ns = [0.005, 0.034]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.034]

# pixel stream from the frame-fetch neighbor
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bitstream to the packetizer
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and ports outside their mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# macro power for the static drop
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 2.5
fakeram_32x46 = 0.5

# throughput: one block every 384/LANES cycles, LANES from 3 to 6
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

[[goal]]
figure = "block_interval_lanes"
value = "bench_block_interval_cycles * bench_lanes"
max = 384

# every run's worst block keeps the same interval, whatever the content
[[goal]]
figure = "worst_interval_lanes"
value = "bench_max_block_interval_cycles * bench_lanes"
max = 384

[[goal]]
figure = "pixel_rate_mpix_s"
value = "64 * 891 / bench_block_interval_cycles"

# outline frozen with the RTL: 1.6:1 and 53% routed utilization give a die of 190.728 x 305.100 um
[[goal]]
figure = "die_area_um2"
max = 58200
