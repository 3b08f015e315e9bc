# Swap every flop for its scan twin, scan enable on scan_en, scan input tied low until stitching
source flow/common.tcl
load_stage 1_synth
read_libraries

# One tie cell for each constant load, so that no tie net spans the block
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout $tie
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net for $scan_enable_port"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {![regexp {^SDFH} [$master getName]]} {
      lappend others "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  # Rebuild the flop under its own name with the same CLK, D and QN nets
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
  incr swapped
}

if {[llength $others]} {
  error "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}

# One tie cell serves the scan inputs of up to 16 flops on the same clock net. The stitching
# step removes them when it connects the chains.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set groups {}
foreach flop $scan_flops {
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set ties 0
dict for {clock flops} $groups {
  for {set first 0} {$first < [llength $flops]} {incr first 16} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_$ties]
    [$tie findITerm L] connect $net
    foreach flop [lrange $flops $first [expr {$first + 15}]] {
      [$flop findITerm SI] connect $net
    }
    incr ties
  }
}

puts "scan: $swapped flops swapped, $ties tie cells"
save_stage 2_1_scan
