# Aberaeron-TFA, flat hard macro, six-lane derivative of the 160 MHz speed grade: the specification's limits with the
# core clock at 6.25 ns, six demodulation lanes and eight SRAMs, for converters of up to 1.5 MS/s per channel
kind = "block"
kit = "ihp-sg13g2"

# planned size about 40,000 cells at six lanes (the specification's 33,000 at four, with two lanes more); ceiling set at
# twice that
cells = 80000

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

# throughput at six lanes: one frame every 96 cycles (three channels per lane), 1.67 MS/s per channel at 160 MHz
[[goal]]
figure = "bench_frame_cycles"
max = 96

# abort latency, west pins to east pins, fixed
[[goal]]
figure = "bench_max_abort_cycles"
max = 8

[[goal]]
figure = "abort_cycles_spread"
value = "bench_max_abort_cycles - bench_min_abort_cycles"
max = 0

# outline: a 1.5:1 rectangle, long side west-east, at the specification's 53% starting utilization with six lanes and
# eight SRAMs, about 3.6 mm2 of die; the band allows for the synthesized area, which the project's floorplan check
# holds to 53%
[[goal]]
figure = "die_area_um2"
min = 3500000
max = 3720000
