# Orsay-EQ functional mode (times in ps, loads in fF)
# Paths count from the project root, where the flow and sign-off read the constraints
set here constraints

set core_period 1000
set fabric_period 2500
source [file join $here clocks.sdc]

# In functional mode every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# The scan ports are static in this mode and only keep the scan inputs of the flops timed
set scan_budget 400
source [file join $here boundary.sdc]
