# Quick timing of a mapping before it is routed: the connected ECO database (5_eco_connect.odb),
# every net's parasitics estimated from placement, one corner a session. It prints the worst path
# through each patch cell (26 worst), the setup or hold slack of each response_data D pin, and the
# worst slack. Used to judge mappings; sign-off judges the routed database.
#   ODB=build/freeze/eco/5_eco_connect.odb MAP=build/freeze/eco/mapping.csv CORNER=SS \
#     openroad -no_init -no_splash -threads 4 -exit eco/freeze/estimate.tcl
# The estimate reads the release's 17 read-data paths 19 to 52 ps better than sign-off's
# extraction does at SS (this script on build/flow/6_final.odb, against a timing run with the
# release 1.2 parasitics of signoff-8).
source flow/settings.tcl
read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}
foreach name $macro_masters { read_liberty $platform_dir/lib/NLDM/$name.lib }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set delay [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
set cells {}
if {[info exists ::env(MAP)]} {
  set channel [open $::env(MAP)]
  gets $channel
  while {[gets $channel line] >= 0} {
    set instance [lindex [split $line ,] end]
    if {$instance ne ""} { lappend cells $instance }
  }
  close $channel
}
set rows {}
foreach name [lsort -unique $cells] {
  set cell [get_cells [string map {\\ {}} $name]]
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend rows [list 1e9 $name "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  lappend rows [list [get_property $path slack] $name \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 25] { puts [format "%8.1f %-20s %s" {*}$row] }
set line "response_data D slack:"
for {set bit 0} {$bit < 17} {incr bit} {
  set path [lindex [find_timing_paths -to [get_pins "u_reg_file.response_data\[$bit\]\$_DFF_P_/D"] -path_delay $delay -group_path_count 1] 0]
  append line [format " %d:%.0f" $bit [get_property $path slack]]
}
puts $line
report_worst_slack -$delay
