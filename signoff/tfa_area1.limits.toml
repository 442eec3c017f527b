# Aberaeron-TFA, flat hard macro, compact outline of the 160 MHz speed grade: the specification's limits with the core
# clock at 6.25 ns, in a die of at most 2,280,000 um2
kind = "block"
kit = "ihp-sg13g2"

# planned size about 33,000 cells at four lanes; ceiling set at twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# ports, functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput at four lanes: one frame every 128 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 128

# abort latency, west pins to east pins, fixed
[[goal]]
figure = "bench_max_abort_cycles"
max = 8

[[goal]]
figure = "abort_cycles_spread"
value = "bench_max_abort_cycles - bench_min_abort_cycles"
max = 0

# outline of the compact derivative: a 1.5:1 rectangle, long side west-east, at most 2,280,000 um2 of die
# (24% below the 2,993,860 um2 of releases 1.0 to 1.3)
[[goal]]
figure = "die_area_um2"
max = 2280000
