# Orsay-EQ two-lane derivative sign-off limits, from the specification's requirements
kind = "block"
kit = "asap7"
# Planned size of about 49,000 cells (the product's 58,399 at three lanes less one lane's
# 9,710), held as a ceiling of twice that, because synthesis settings alone move the count by half
cells = 98000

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

# The requirements' macro figures; the 128x64 register file has none, so its 1.2 mW for a
# 64x64 is scaled by the bit count
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.4
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeram7_64x21 = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Seven Annex B 256-QAM channels, 7 x 5.360537 Msym/s
[[goal]]
figure = "bench_msym_per_s"
min = 37.53
