# Crossings between core_clk and hclk

# The AHB request and acknowledge cross through two-flop synchronizers, and the address and
# data they guard are held while the handshake is open. Bound every core-to-fabric path to one
# core period so a held word settles long before the synchronized strobe that samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Same bound for the fabric-to-core paths of the handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them means nothing. The max delay above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Same for the fabric-to-core direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
