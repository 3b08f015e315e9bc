# Orsay-EQ scan shift mode (times in ps, loads in fF)
# Paths count from the project root, where the flow and sign-off read the constraints
set here constraints

set core_period 10000
set fabric_period 10000
source [file join $here clocks.sdc]

# scan_en has no case analysis here, so that its switch between shift and capture is timed
# against its budget at every scan flop's SE pin and every clock gate's test enable. The clock
# gates then follow their enables, and the functional paths are timed at the shift period too.

# The chip's scan routing to the test controller gets 40% of the 10 ns shift period each way
set scan_budget 4000
source [file join $here boundary.sdc]
