# Timing of the freeze patch on the routed ECO database, one corner and one mode a session, with
# the parasitics that the signoff command extracted: the worst path through every spare that the
# patch uses, and the clock skew of the leaf nets that gained a flop.
source flow/settings.tcl
set eco $::env(ECO_DIR)
set corner $::env(PATCH_CORNER)
set mode $::env(PATCH_MODE)
set process [dict get {SS SS FF FF} $corner]
set delay [dict get {SS max FF min} $corner]
read_db $eco/6_final.odb

source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
  }
}
foreach name $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(PATCH_SPEF)

# The patch's cells, from the mapping that eco.tcl wrote
set channel [open $eco/mapping.csv]
gets $channel
set cells {}
while {[gets $channel line] >= 0} {
  set instance [lindex [split $line ,] end]
  if {$instance ne ""} { lappend cells $instance }
}
close $channel

set out [open $eco/patch_timing_${mode}_${corner}.txt w]
puts $out "# $mode mode, $corner, [expr {$delay eq "max" ? "setup" : "hold"}] slack in ps of the worst path through each cell of the patch"
set worst 1e9
foreach name [lsort -unique $cells] {
  set cell [get_cells [string map {\\ {}} $name]]
  set master [get_property $cell ref_name]
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-40s %-22s %s" $name $master "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set worst [expr {min($worst, $slack)}]
  puts $out [format "%-40s %-22s %8.1f  %s -> %s" $name $master $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out [format "worst %.1f ps" $worst]

# Leaf nets of core_clk that gained a flop: the spread of late arrivals at their sinks
set block [ord::get_db_block]
puts $out "\n# leaf clock nets that gained flops: late arrival at the sinks, ps"
foreach name [lsort -unique $cells] {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $name
}
dict for {net_name flops} $leaves {
  set arrivals {}
  set new {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    if {[lsearch -exact $flops [[$iterm getInst] getName]] >= 0} { lappend new $arrival }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $out [format "%-36s %3d sinks  %7.1f to %7.1f, skew %5.1f; new flops at %s" $net_name [llength $arrivals] \
    $low $high [expr {$high - $low}] [join [lmap a $new {format %.1f $a}] ", "]]
}
close $out
puts [exec cat $eco/patch_timing_${mode}_${corner}.txt]
