# Cell count and area of the synthesized netlist
source flow/common.tcl
load_stage 1_synth

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set kinds {buffer inverter tie flop clock_gate logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set by_vt {}
set macro_count 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  switch -regexp -- $name {
    {^BUF} { set kind buffer }
    {^INV} { set kind inverter }
    {^TIE} { set kind tie }
    {^(DFF|SDF)} { set kind flop }
    {^ICG} { set kind clock_gate }
    default { set kind logic }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr by_vt $vt
}

set cells 0
set cell_area 0.0
foreach kind $kinds {
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
report_to $flow_dir/reports/1_synth_cells.txt {
  puts [format "%-28s %7s %10s" kind cells "area um2"]
  foreach kind $kinds {
    puts [format "%-28s %7d %10.1f" $kind $count($kind) $area($kind)]
  }
  puts [format "%-28s %7d %10.1f" "all standard cells" $cells $cell_area]
  puts [format "%-28s %7d %10.1f" "without buffers and ties" [expr {$cells - $count(buffer) - $count(tie)}] \
    [expr {$cell_area - $area(buffer) - $area(tie)}]]
  puts [format "%-28s %7d %10.1f" "macros" $macro_count $macro_area]
  puts "\nthreshold voltage mix"
  dict for {vt number} $by_vt {
    puts [format "  %-4s %7d %6.1f %%" $vt $number [expr {100.0 * $number / $cells}]]
  }
}
puts [exec cat $flow_dir/reports/1_synth_cells.txt]
