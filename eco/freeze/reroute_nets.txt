# Release nets routed again with the patch. The first five have M2 wires over open spare outputs
# that route trials of the patch could not reach with those wires held (route_patch.tcl names
# such nets in its .blockers file when it stops). The router stopped on the last one with
# DRT-1231, no access point on a pin of it, when its wires were held.
net3308
_002285_
_001547_
net5683
_002983_
_005268_
