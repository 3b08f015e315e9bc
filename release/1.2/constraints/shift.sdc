# Orsay-EQ scan shift mode (times in ps, loads in fF)
# Paths count from the project root, where the flow and sign-off read the constraints
set here constraints

set core_period 10000
set fabric_period 10000
source [file join $here clocks.sdc]

# In shift mode every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# The chip's scan routing to the test controller gets 40% of the 10 ns shift period each way
set scan_budget 4000
source [file join $here boundary.sdc]
