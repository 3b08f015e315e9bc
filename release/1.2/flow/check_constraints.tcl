# Constraint check of one mode on a placed database
source flow/common.tcl
set mode $::env(MODE)
read_db $::env(CHECK_ODB)
read_libraries

# read_mode_constraints stops on any warning, such as a pattern that matches nothing
read_mode_constraints $mode

# Spare flops keep their clock pin on a tie cell until a change uses them, so the timer lists
# them as unclocked. They are counted and taken off that list, and nothing else is.
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend spare_clocks "[$inst getName]/CLK"
    }
  }
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set problems {}
set unclocked 0
set spares_listed 0
foreach line [split $report "\n"] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set unclocked 1
    continue
  } elseif {![string match "  *" $line]} {
    set unclocked 0
  }
  if {$unclocked && [string trim $line] in $spare_clocks} {
    incr spares_listed
    continue
  }
  if {$unclocked} { lappend problems "unclocked: [string trim $line]" } elseif {[string trim $line] ne ""} { lappend problems $line }
}
puts "[llength $spare_clocks] spare flops with the clock tied off, $spares_listed of them listed as unclocked"
set problems [join $problems "\n"]
if {$problems ne ""} {
  puts $problems
  error "constraints/$mode.sdc: check_setup found unconstrained or unclocked points"
}
puts "constraints/$mode.sdc: every name matched, check_setup clean"
