# Spares that the patch does not use: each one's open output pin lies under an M2 wire of a
# release clock net, which the router cannot reach past with that wire held (seen in a route
# trial), and a clock net is not routed again.
spare_r0c04_8  clknet_2_0__leaf_u_reg_file.channel_config[3].monitor_clock
