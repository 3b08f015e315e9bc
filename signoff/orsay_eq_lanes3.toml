# The head's three-lane part, for its bench only: release 1.2's design with FREEZE in the RTL.
# Layout, timing and the released levels are signed off from release/1.2.
include = "signoff/orsay_eq.limits.toml"
name = "orsay_eq-lanes3"
design = "design_lanes3.json"

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/mem/model/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/model/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/model/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
