# Port environment, interfaces and clock crossings shared by every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

source [file join $here channelizer.sdc]
source [file join $here framer.sdc]
source [file join $here ahb.sdc]
source [file join $here reset_scan.sdc]
source [file join $here crossings.sdc]
