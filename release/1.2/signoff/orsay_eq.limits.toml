# Orsay-EQ sign-off limits, from the specification's requirements
kind = "block"
kit = "asap7"
# Planned size, held as a ceiling of twice the specification's estimate of about
# 48,000 cells, because synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "perr_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeram7_64x21 = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_msym_per_s"
min = 55.6

# Outline fixed at RTL freeze: 54% starting utilization at 3:2, die 164.322 x 110.970 um
[[goal]]
figure = "die_area_um2"
min = 18230
max = 18240
