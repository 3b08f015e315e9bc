# Release nets routed again with the patch. Each has an M2 wire over an open spare output that a
# route trial of the patch could not reach with that wire held (route_patch.tcl names such nets
# in its .blockers file when it stops), or a pin that the router found no access point on
# (DRT-1231) while its wires were held.
_002285_
_001547_
net3290
net3308
