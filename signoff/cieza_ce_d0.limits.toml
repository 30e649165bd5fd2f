# Cieza-CE D0 sign-off limits, from the specification
# The limits of cieza_ce.limits.toml on the derivative's lower outline:
# the pooling unit's notch (110.052 x 132.570 um) and the width of 220.158
# um are kept, and the height drops to at most 240.03 um.

kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; this ceiling is twice that estimate
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5

# Core clock, LPDDR5X-8533 command clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# Register ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Activation stream from the DMA fabric
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Weight stream from the DMA fabric
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Output stream to the abutting pooling unit
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Daisy-chained register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Remaining ports, held to the strictest functional budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput at 16 input, 24 intermediate and 16 output channels
[[goal]]
figure = "bench_spatial_columns"
min = 6
max = 8

[[goal]]
figure = "pass_cycles_at_eight_columns"
value = "bench_pass_cycles * bench_spatial_columns / 8"
max = 14500

# Outline of the derivative: 220.158 x 240.03 um with its notch
[[goal]]
figure = "die_area_um2"
max = 52850
