# Release nets routed again with the patch. Each has an M2 wire over an open spare output that a
# route trial of the patch could not reach with that wire held (route_patch.tcl names such nets
# in its .blockers file when it stops), except _005268_: the router stopped with DRT-1231, no
# access point on a pin of it, when its wires were held.
net3308
_002285_
_001547_
net5683
_002983_
_005268_
_008884_
net3290
_037909_
