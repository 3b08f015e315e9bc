# Macro legality, cell legality once detailed placement has run, and supply connections
source flow/common.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# Macros fixed inside the core, on the site grid in x and the M4 track grid in y, apart
set site [expr {round($site_width * $dbu)}]
set track [expr {round($m4_pitch * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $track != 0} {
    lappend failures "$name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# Standard cells, once they are legalized
if {[info exists ::env(LEGAL)] && $::env(LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# Both supply nets whole, and every supply pin of every instance on its net
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set failed [catch {check_power_grid -net $net} message]
  set output [sta::redirect_string_end]
  if {$failed || [regexp {WARNING|ERROR} $output]} {
    lappend failures "check_power_grid $net: $message [string range $output 0 500]"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr unconnected] <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] layout problems, $unconnected supply pins unconnected"
}
puts "layout: [llength $macros] macros legal, supplies connected"
