# SLVT share of the standard cells in a netlist or database
# Usage: VT_INPUT=FILE.v|FILE.odb openroad -no_init -no_splash -threads 2 -exit tests/own/vt_mix.tcl
source flow/settings.tcl
set limit_percent 28.0
set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "vt_mix: PASS $text"
    incr ::passed
  } else {
    puts "vt_mix: FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "vt_mix: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Load
set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : ""}]
if {$input eq "" || ![file readable $input]} {
  verdict 0 "no readable netlist or database given ('$input')"
  finish
}
if {[string match *.odb $input]} {
  set loaded [catch {read_db $input} message]
} else {
  # A netlist needs the kit's LEF to know its cells and macros, but no Liberty
  suppress_message ORD 2011
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_masters {
    lappend lefs $platform_dir/lef/$name.lef
  }
  set loaded [catch {
    foreach lef $lefs { read_lef $lef }
    read_verilog $input
    link_design $::env(OWN_TOP)
  } message]
}
if {$loaded} {
  verdict 0 "$input could not be read: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict 0 "$input holds no design"
  finish
}

# Count every instance but macros and physical-only cells (fill, tap, decap)
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counted 0
set macros 0
set physical 0
set unknown {}
foreach vt {SL R L} { set by_vt($vt) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr counted
  if {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> vt]} {
    incr by_vt($vt)
  } else {
    lappend unknown $name
  }
}

puts "vt_mix: $input"
puts "vt_mix: $counted standard cells counted, $macros macros and $physical fill, tap and decap cells left out"
foreach vt {SL R L} {
  puts [format "vt_mix:   %-3s %7d  %5.1f %%" $vt $by_vt($vt) [expr {$counted ? 100.0 * $by_vt($vt) / $counted : 0}]]
}
verdict [expr {[llength $unknown] == 0}] "threshold voltage known for every counted cell[expr {[llength $unknown] ? ", not for [llength $unknown] such as [lindex $unknown 0]" : ""}]"
if {$counted == 0} {
  verdict 0 "no standard cell found"
} else {
  set share [expr {100.0 * $by_vt(SL) / $counted}]
  verdict [expr {$share <= $limit_percent}] [format "SLVT on %.1f %% of the cells, the limit is %.0f %%" $share $limit_percent]
}
finish
