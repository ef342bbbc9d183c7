kind = "block"
kit = "asap7"

# twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5
fakeram7_128x64 = 1.0
fakeram7_256x32 = 1.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# west: the motion stage abuts
[[timing.port]]
name = ["pred_*", "src_*"]
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.29]

# east: the entropy stage is across the core
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
load_ff = 10.0

# south: register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# from the testbench's sustained workload, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 24

# 2.94 M superblocks per second at 1.55 GHz is 527 cycles at 32 pixels per cycle
[[goal]]
figure = "superblock_pixel_cycles"
value = "bench_superblock_cycles * bench_satd_pixels"
max = 16870

[[goal]]
figure = "superblocks_per_us"
value = "1000.0 / (bench_superblock_cycles * period_ns)"

# outline at RTL freeze: core 475.20 x 237.60 um at 62% starting utilization, 2.16 um margin, die 479.52 x 241.92 um
[[goal]]
figure = "die_area_um2"
max = 116006
