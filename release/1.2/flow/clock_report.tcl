# Clock arrival at every register and macro clock pin, and slack at both corners
set latencies [::clock_arrival::latencies]

# Macros are no registers to the timer, so their clock pins are added by name
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {![regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} continue
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict set latencies $clock $pin $corners
  }
}

report_to $flow_dir/reports/${report_stage}_clock.txt {
  puts "Clock arrival, mean of early and late, over each clock's register and macro clock pins\n"
  puts [format "%-9s %-6s %6s %10s %10s %10s" clock corner sinks "min (ps)" "max (ps)" "skew (ps)"]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%-9s %-6s %6d %10.1f %10.1f %10.1f" $clock $corner [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  puts "\nWorst over both corners, so setup at WC and hold at BC"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts ""
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -digits 1
}
puts [exec head -12 $flow_dir/reports/${report_stage}_clock.txt]
