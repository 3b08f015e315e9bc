# Procedures shared by the flow's OpenROAD stages
source flow/settings.tcl
set_thread_count $threads

proc load_stage {name} {
  read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Standard cells first, so that the session takes their ps and fF units
proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach name $::macro_masters {
    read_liberty $::platform_dir/lib/NLDM/$name.lib
  }
}

# Slow and fast corners, the macros' typical view in both, for repair after the clock tree
proc read_corner_libraries {} {
  define_corners WC BC
  source $::platform_dir/liberty_suppressions.tcl
  foreach {corner process} {WC SS BC FF} {
    foreach vt $::vt_flavors {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        # RVT at FF ships in two releases, and the first one is the platform's
        set files [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach name $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$name.lib
    }
  }
}

# Read a mode's constraints and stop on any warning, such as a name that matches nothing
proc read_mode_constraints {mode} {
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  if {[regexp {WARNING|Warning} $warnings]} {
    error "constraints/$mode.sdc gave warnings"
  }
}

# Everything that the body prints goes to the file, under a line that names the script
proc report_to {file body} {
  file mkdir [file dirname $file]
  sta::redirect_file_begin $file
  puts "# written by [info script]"
  set failed [catch {uplevel 1 $body} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}

# The flow's constraints: the functional mode with the scan enable left free, so that hold
# repair also covers the shift paths and the scan enable tree. Setup from the scan enable is left
# out. Sign-off times it in the shift mode only, from its 4 ns budget at the 10 ns shift period,
# which leaves the tree about 6 ns. Repairing it against the 1 ns core clock only lengthened the
# tree (route-1: 43 ps short there, on paths that the functional mode never has).
#
# Repair buffers a net only for the library's slew and capacitance limits, which let one BUFx5
# drive 50 to 78 loads (signoff-5: the register file's address bits, 125 to 157 ps of slew and
# 430 ps through four buffers). A fanout limit makes it build trees instead (doc/physical.rst).
proc read_flow_constraints {} {
  read_mode_constraints func
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
  set_max_fanout $::max_fanout [current_design]
}
