kind = "block"
kit = "ihp-sg13g2"

# The eight-lane derivative of dbf: the same RTL with LANES = 8, the same seven
# macros, clock, modes, ports and edges. The 32,000-cell estimate was made for
# eight lanes; the trial synthesis at eight lanes gave 42,846 logic cells,
# 1,826 buffers and 31 ties, so the planned size is corrected to about 44,700
# cells. The setting is twice that, because synthesis settings alone move the
# count by half; the size check allows 1.5 times the setting.
cells = 90000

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

# eight lanes: a cell in 512 / 8 = 64 cycles, a 256 x 64 frame in 7.9 ms
[[goal]]
figure = "bench_cycles_per_cell"
max = 64

# the seven macros: 4 x 256x48, 2 x 256x64, 1 x 64x64
[[goal]]
figure = "macro_area_um2"
min = 520000

# the outline: 1.5 : 1 at 53% starting utilization. The floorplan step sized
# the eight-lane trial at 1,872 x 1,248 um (2,336,256 um2); the window allows
# 1% either way for the netlist of the frozen RTL.
[[goal]]
figure = "die_area_um2"
min = 2313000
max = 2360000

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
