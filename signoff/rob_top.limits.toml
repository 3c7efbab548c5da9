# rob_top: the top level, with four rob_channel partitions and five memory macros
kind = "block"
kit = "asap7"
cells = 78000                  # the top's planned placed cells, corrected from 15,500 after the first synthesis

[limits]
ir_drop_pct = 2.0              # 3% per rail, shared: 2% at the top, 1% in the partition

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["clk_port"]
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_mc*"]
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mc0_*", "mc1_*", "mc2_*", "mc3_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_port_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 7

# Outline at RTL freeze: four 58% partitions with 11.79 um channels, and the band above them (348 x 214.24 um)
[[goal]]
figure = "die_area_um2"
max = 75000
