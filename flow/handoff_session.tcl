# One corner of the final database with its parasitics, shared by the hand-off sessions
source flow/settings.tcl
# Four threads, so that the views can be written beside a running flow
set_thread_count 4
set handoff_dir $::env(HANDOFF_DIR)
set process $::env(HANDOFF_CORNER)

# The cells of one process corner in every threshold voltage, and the macros' typical view,
# which is the only one that the kit ships
proc read_corner {process} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # RVT at FF ships in two releases, and sign-off takes the first one
      set files [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach name $::macro_masters {
    read_liberty $::platform_dir/lib/NLDM/$name.lib
  }
  read_db $::flow_dir/6_final.odb
  set ::design [[ord::get_db_block] getName]
  read_spef $::handoff_dir/${::design}_$process.spef
}

proc write_text {file text} {
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# A mode's constraints as one file with every variable resolved. The mode's SDC is evaluated
# in an interpreter of its own, in which each SDC command is written out as it is met instead
# of being applied. The signoff helper, which the port budgets take their reference from, is
# replaced by the clock arrivals given here as {clock {max_input ps min_input ps max_output ps
# min_output ps}}, which each budget is moved by. With drivers off, no input gets a driving cell.
# The files named in skip are left out.
proc flatten_constraints {mode arrivals drivers header {skip {}}} {
  set flat [interp create]
  $flat eval [list set arrivals $arrivals]
  $flat eval [list set drivers $drivers]
  $flat eval [list set skip $skip]
  $flat eval {
    set text ""
    set clock_ports {}
    rename source tcl_source
    rename unknown tcl_unknown

    proc source {file} {
      if {![string match constraints/* $file]} {
        # The signoff helper: budgets count from the numbers that this session was given
        proc at_mean_arrival {clock} {
          emit "set_propagated_clock \[get_clocks $clock\]"
          return [list -clock $clock -mean_arrival $clock]
        }
        return
      }
      if {$file in $::skip} {
        emit "\n# $file left out"
        return
      }
      emit "\n# $file"
      uplevel #0 [list tcl_source $file]
    }

    proc emit {line} {
      append ::text $line "\n"
    }

    proc object {command words} {
      set parts [list $command]
      foreach word $words {
        lappend parts [expr {[string match -* $word] ? $word : "{$word}"}]
      }
      return "\[[join $parts]\]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
      proc $command {args} "object $command \$args"
    }

    proc port_delay {command words} {
      set kept {}
      set clock ""
      set side ""
      set positional {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -mean_arrival { set clock [lindex $words [incr i]] }
          -clock - -reference_pin { lappend kept $word [lindex $words [incr i]] }
          -max - -min { set side [string range $word 1 end]; lappend kept $word }
          default {
            if {[string match -* $word]} { lappend kept $word } else { lappend positional $word }
          }
        }
      }
      lassign $positional delay objects
      if {$clock ne ""} {
        if {$side eq ""} { error "$command without -max or -min: $words" }
        set way [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set arrival [dict get $::arrivals $clock ${side}_$way]
        set delay [format %.2f [expr {$way eq "input" ? $delay + $arrival : $delay - $arrival}]]
      }
      emit "$command [join $kept] $delay $objects"
    }

    proc unknown {command args} {
      switch -- $command {
        set_input_delay - set_output_delay {
          port_delay $command $args
        }
        create_clock {
          lappend ::clock_ports [regsub -all {[\[\]{}]|get_ports } [lindex $args end] {}]
          emit "$command [join $args]"
        }
        set_driving_cell {
          if {!$::drivers} return
          if {[lindex $args end] ne {[all_inputs]}} { error "set_driving_cell on [lindex $args end]: only \[all_inputs\] is split" }
          set cell [join [lrange $args 0 end-1]]
          emit "$command $cell \[all_inputs -no_clocks\]"
          emit "$command $cell \[get_ports {[join $::clock_ports]}\]"
        }
        default {
          emit "$command [join $args]"
        }
      }
    }
  }
  $flat eval [list source constraints/$mode.sdc]
  set text [$flat eval {set text}]
  interp delete $flat
  return "$header\n$text"
}
