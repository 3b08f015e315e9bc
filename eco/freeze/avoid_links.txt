# Scan chain flops that the patch does not put a new flop in front of: the router found no access
# point on the flop's SI pin with the wires around it held (DRT-1231 in a route trial), and it
# stops on that.
u_equalizer.lane\[0\].u_lane.u_history.delay\[4\].u_decision_bank1.slice\[0\].bits\[0\]$_DFF_P_
