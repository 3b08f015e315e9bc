include = "signoff/orsay_eq.limits.toml"
name = "orsay_eq_freeze"
design = "eco/freeze/design.json"

# Release 1.3: release 1.2 with the adaptation freeze, made in metal and vias on the release 1.2
# database. Flat at about 60,000 cells, so every tool gets twice its usual time. The tree's RTL now
# holds the freeze, so this level and eco/freeze/ run only at commit b170095, where the tree still
# built release 1.2; its views are there in views/freeze/.
patience = 2

# The ECO's folder; another one is given by -D eco=FOLDER
[vars]
eco = "build/freeze/eco"

[files]
synth = "build/freeze/flow/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["build/freeze/src/rtl/mem/model/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/freeze/src/rtl/mem/model/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/freeze/src/rtl/mem/model/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification leaves to the implementation
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "perr_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_file.ack", "u_reg_file.in_reset"]
reason = "the AHB request, its acknowledge and the core's reset status are single levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write", "u_ahb_slave.address", "u_ahb_slave.wdata", "u_reg_file.response_data", "u_reg_file.response_error"]
reason = "held stable by the four-phase handshake while the request or acknowledge is high, and taken only after the synchronized strobe"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave treats SEQ as NONSEQ, so htrans[0] is never needed"


# The patch is metal and vias on M5 and below, on the release 1.2 database rebuilt from its
# own RTL and scripts: every cell, pin, the outline and every wire and via above M5 stay.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 changes metal and vias up to M5 only, so the masks above it and every base layer stay those of release 1.2"

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The abstract, the timing models and the spare list of release 1.3, committed and rebuilt by
# make freeze-handoff
[[rebuilt]]
committed = "views/freeze/orsay_eq.lef"
built = "build/freeze/handoff/orsay_eq.lef"

[[rebuilt]]
committed = "views/freeze/orsay_eq_*.lib"
built = "build/freeze/handoff/orsay_eq_*.lib"

[[rebuilt]]
committed = "views/freeze/orsay_eq_spares.csv"
built = "build/freeze/handoff/orsay_eq_spares.csv"

# The patch's nets: the 335 nets that eco.tcl touched (new nets, nets that gained or lost a pin,
# tie nets and the four release nets routed again with it), all of which the route of the final
# mapping routed and no held net besides (route_patch.tcl: 335 nets, held nets unchanged)
[[goal]]
figure = "nets_rerouted"
max = 335
