# Setup and hold repair on the routed database, timed on its own extracted wires
source flow/common.tcl
load_stage 5_2_detail_route
read_corner_libraries
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extraction as at sign-off, with the via resistances (ohms a cut) that the rules leave out
set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/5_3_eco.spef
  read_spef $::flow_dir/5_3_eco.spef
}

proc report_slack {file title} {
  report_to $file {
    puts "$title, extracted parasitics; setup at WC, hold at BC\n"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
  }
}

# The port budgets count from the mean clock arrival, which the wires decide, so the
# constraints are read once the parasitics are in (eco-1: read before them, the core
# reset's hold paths read +2.4 ps where sign-off read -2.9 ps)
extract
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack $flow_dir/reports/5_3_eco_before.txt "Routed database before the ECO"

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Drivers over the slew limit on these wires are sized up or buffered first (signoff-19: two
# INVx1 on the pass word from lane 1 to lane 2 reached 330 ps against 320 ps at SS)
repair_design -slew_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && $status ni {FIXED LOCKED COVER FIRM}} {
    lappend locked [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}

# Nets of new, moved and resized cells
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {$changed == 0} {
  puts "ECO: nothing left to repair at margins of $eco_setup_margin ps (setup) and $eco_hold_margin ps (hold), no net routed again"
  global_route -end_incremental
} else {
  # The detailed router does not keep the wires of untouched nets beside new routes (eco-1:
  # 1,067,228 markers in its first pass, here 662,781), so every signal net is routed again
  # along its guides, which global routing renews only for the touched nets
  puts "ECO: $changed cells new or changed, [dict size $touched] nets with new guides"
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend signal_nets $net }
  }
  destroy_wires $signal_nets
  global_route -end_incremental

  # The router can stop on a pin that has lost its access point (DRT-1231), also on a net
  # that was not touched. Such a net's wires are taken up too, and routing starts again.
  set attempt 1
  while {[catch {detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -verbose 1} message]} {
    set stuck {}
    foreach {all inst_name} [regexp -all -inline {([^\s/(){}]+)/[A-Za-z0-9_]+} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend stuck $net }
      }
    }
    if {[llength $stuck] == 0 || $attempt >= 3} {
      error "ECO routing failed: $message"
    }
    puts "ECO: routing stopped ($message), [llength $stuck] more nets routed again"
    destroy_wires $stuck
    incr attempt
  }
}
check_placement -verbose
global_connect

save_stage 5_3_eco

extract
report_slack $flow_dir/reports/5_3_eco.txt "Routed database after the ECO"
puts [exec head -8 $flow_dir/reports/5_3_eco.txt]
