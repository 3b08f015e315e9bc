# Release nets routed again with the patch: each has an M2 wire over a pin of a spare that the
# patch uses (an output that the release left open), where the router could not reach the pin
# with the wire held. route_patch.tcl names such nets in its .blockers file when it stops.
net3308
_002285_
_001547_
net5683
_002983_
