# Pin regions by interface, declared before every place_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Channelizer and phase error on the west edge above the resampler history macros, whose
# obstruction covers M4 along that edge
set west_floor 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
    set west_floor [expr {max($west_floor, [[$inst getBBox] yMax] / double($dbu) + $macro_halo_y)}]
  }
}
set_io_pin_constraint -pin_names [ports_matching {^(cin|perr)_}] -region left:$west_floor-[expr {$die_height - $core_margin}]

# Framer on the east edge, AHB-Lite on the south edge
set_io_pin_constraint -pin_names [ports_matching {^dec_}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {^h}] -region bottom:*

# Core clock and reset at the north-east corner, scan along the rest of the north edge
set corner_start [expr {$die_width - 3.0}]
set_io_pin_constraint -pin_names $clock_corner_pins -region top:$corner_start-[expr {$die_width - 0.5}]
set_io_pin_constraint -pin_names [ports_matching {^scan_}] -region top:0-[expr {$corner_start - 1.0}]
