# Gerenuk-CPE: the specification's targets for the one flat level
kind = "block"
kit = "asap7"

# Twice the kickoff's estimate of 48,000 placed cells; the size bar is a
# multiple of this setting. The frozen RTL synthesizes to about 122,000.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Crossings between clk and ring_clk, and the reset inputs
[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets by interface
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "lmap_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Macro powers for the static drop
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram7_256x34 = 0.9

# Sustained workload: the longest CTU interval, from the bench's FIGURE ctu_cycles
[[goal]]
figure = "bench_ctu_cycles"
max = 16000

# Outline at RTL freeze: 54% of the frozen floorplan's 23,200 um2 of cells and
# SRAMs, at 1.3:1, is a core of about 236 x 182 um, and the die adds the
# 2.16 um core margin on each side (44,790 um2, with room for the row grid)
[[goal]]
figure = "die_area_um2"
max = 45000
