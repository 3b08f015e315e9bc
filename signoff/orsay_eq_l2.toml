include = "signoff/orsay_eq_l2.limits.toml"
design = "design.json"

# Flat at about 50,000 cells, so every tool gets twice its usual time
patience = 2

# The flow's build folder; another one is given by -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/mem/model/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/model/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/model/fakeregfile_128x64.v"]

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
from = ["u_core.u_ahb_slave.request", "u_core.u_reg_file.ack", "u_core.u_reg_file.in_reset"]
reason = "the AHB request, its acknowledge and the core's reset status are single levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ahb_slave.held_write", "u_core.u_ahb_slave.held_address", "u_core.u_ahb_slave.wdata"]
reason = "loaded when the request rises and held until the next one rises, which waits for the acknowledge to be seen low and, after a fabric reset, for 7 hclk cycles, so they are stable while the core can still see a request, dropped or not, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.response_data", "u_core.u_reg_file.response_error"]
reason = "held by the core while its acknowledge is high, and taken by the slave only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave treats SEQ as NONSEQ, so htrans[0] is never needed"

# The abstract and the timing models of the hand-off, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/l2/orsay_eq_l2.lef"
built = "$flow/handoff/orsay_eq_l2.lef"

[[rebuilt]]
committed = "views/l2/orsay_eq_l2_*.lib"
built = "$flow/handoff/orsay_eq_l2_*.lib"

[[rebuilt]]
committed = "views/l2/orsay_eq_l2_spares.csv"
built = "$flow/handoff/orsay_eq_l2_spares.csv"

[[rebuilt]]
committed = "views/l2/constraints/orsay_eq_l2_*.sdc"
built = "$flow/handoff/constraints/orsay_eq_l2_*.sdc"
