# Crossings between core_clk and hclk

# The AHB request and acknowledge cross through two-flop synchronizers. The address, direction
# and write data load when the request rises and hold until the next request, which waits for the
# acknowledge to fall and, after a fabric reset, for 7 hclk cycles, and the response holds while
# the acknowledge is high. Bound every core-to-fabric path to one core period so a held word
# settles long before the synchronized strobe that samples it.
#
# The bound starts at the core registers' clock pins rather than at the clock, because scan_en,
# the only other core_clk start that reaches hclk flops, is no crossing. It is held at 0 in the
# functional mode, and in shift the tester moves it against both clocks, which are in phase
# there. Its paths to the hclk flops and clock gates are therefore timed like those of any
# synchronous input.
set core_registers [all_registers -clock core_clk -clock_pins]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks hclk]
# Same bound for the fabric-to-core paths of the handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing. The max delay above stays.
set_false_path -hold -from $core_registers -to [get_clocks hclk]
# Same for the fabric-to-core direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
