kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 32,000-cell estimate, as a ceiling
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# input stream, west edge, from the Doppler FFT engine beside the block
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# output stream, east edge, to the detection engine across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz: a quarter of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# a 256 x 64 frame within 20 ms at 7.52 ns: 16,384 cells of at most 162 cycles
[[goal]]
figure = "bench_cycles_per_cell"
max = 162

# the seven macros: 4 x 256x48, 2 x 256x64, 1 x 64x64
[[goal]]
figure = "macro_area_um2"
min = 520000

# the outline fixed at RTL freeze: 1,720.74 x 1,147.16 um, 1.5 : 1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1974000
