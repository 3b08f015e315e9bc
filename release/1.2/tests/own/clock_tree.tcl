# Insertion delay and skew of core_clk over every sink, macros' clock pins included, at SS
# Usage: TREE_ODB=FILE.odb [TREE_SPEF=FILE.spef] openroad -no_init -no_splash -threads 2 -exit tests/own/clock_tree.tcl
source flow/common.tcl
set_thread_count 2
set clock_port core_clk
set latency_limit_ps 350.0
set skew_limit_ps 80.0
set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "clock_tree: PASS $text"
    incr ::passed
  } else {
    puts "clock_tree: FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "clock_tree: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Database, slow Liberty of cells and macros, functional constraints
set database [expr {[info exists ::env(TREE_ODB)] ? $::env(TREE_ODB) : ""}]
if {$database eq "" || ![file readable $database]} {
  verdict 0 "no readable database given ('$database')"
  finish
}
if {[catch {
  read_db $database
  read_libraries
  read_mode_constraints func
} message]} {
  verdict 0 "$database could not be loaded with the slow Liberty and constraints/func.sdc: $message"
  finish
}
puts "clock_tree: $database"

# Tree structure, walked from the port through buffers, inverters and clock gates
set block [ord::get_db_block]
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  verdict 0 "no net on port $clock_port"
  finish
}
set buffers 0
set gates 0
set widest 0
set nets [list [$port getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      incr gates
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} {
      incr buffers
      set next [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$next ne "NULL"} { lappend nets $next }
  }
  if {$loads > $widest} { set widest $loads }
}
puts "clock_tree: from $clock_port through $buffers buffers and inverters and $gates clock gates, largest fanout $widest"

# Sinks: register clock pins on core_clk, clock gates aside, and every clock pin of a macro
set sinks {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
  if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
set macro_sinks 0
set unclocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_port] < 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set sinks [get_full_name $pin] $pin
    incr macro_sinks
  }
}
verdict [expr {[llength $unclocked] == 0}] "every macro clock pin is on $clock_port[expr {[llength $unclocked] ? ", [llength $unclocked] are not, such as [lindex $unclocked 0]" : ""}]"
if {[dict size $sinks] == 0} {
  verdict 0 "no sink of $clock_port found"
  finish
}

# Parasitics from a SPEF where one is given, else estimated from the placement. The clocks are
# propagated first, because the placement estimate leaves out the wires of a clock that is
# still ideal, which took about half of the insertion delay away on this design.
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  if {[catch {read_spef $::env(TREE_SPEF)} message]} {
    verdict 0 "SPEF $::env(TREE_SPEF) could not be read: $message"
    finish
  }
  puts "clock_tree: parasitics from $::env(TREE_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from the placement"
}

# Arrival of the rising edge at every sink, late and early
set late_max -1e9
set late_min 1e9
set early_min 1e9
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    verdict 0 "no arrival at $name"
    finish
  }
  if {$late > $late_max} { set late_max $late; set latest $name }
  if {$late < $late_min} { set late_min $late; set earliest $name }
  if {$early < $early_min} { set early_min $early }
}
set skew [expr {$late_max - $late_min}]
puts [format "clock_tree: %d sinks of %s, %d of them macro clock pins" [dict size $sinks] $clock_port $macro_sinks]
puts [format "clock_tree: latest arrival %.1f ps at %s" $late_max $latest]
puts [format "clock_tree: earliest arrival %.1f ps at %s (early analysis %.1f ps)" $late_min $earliest $early_min]
puts [format "clock_tree: spread of late arrivals %.1f ps, latest late minus earliest early %.1f ps" $skew \
  [expr {$late_max - $early_min}]]

# Verdicts
verdict [expr {$buffers > 0}] "a clock tree is built ($buffers buffers and inverters between $clock_port and its sinks)"
verdict [expr {$late_max <= $latency_limit_ps}] [format "insertion delay %.1f ps, the limit is %.0f ps" $late_max $latency_limit_ps]
verdict [expr {$skew <= $skew_limit_ps}] [format "skew %.1f ps, the limit is %.0f ps" $skew $skew_limit_ps]
finish
