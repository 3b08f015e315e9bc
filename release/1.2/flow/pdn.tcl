# Power grid with rails, M5 to M7 straps, the M8 and M9 mesh with the supply pins, and a grid over each macro
source flow/common.tcl
load_stage 2_5_tapcell

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer setting args} {
  lassign $setting width spacing pitch
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}] {*}$args
}

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M5 $m5_strap
straps core M6 $m6_strap
straps core M7 $m7_strap
straps core M8 $m8_strap
straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Explicit cut pitches, since the generator's default arrays break the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Each macro's supplies are M4 stripes under its obstruction. M5 straps of both nets cross them
# and tie them up to the core grid's M6 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
straps sram M5 $macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
save_stage 2_6_pdn
