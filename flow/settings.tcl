# Flow settings by stage, shared by the stage scripts and the floorplan check

# Run
set threads 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Libraries at the slow corner, every threshold voltage that synthesis may use
set vt_flavors {L R SL}
set macro_masters {fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64}

# Scan
set scan_enable_port scan_en

# Floorplan
set utilization 0.54
set aspect_ratio 1.5
set core_rows 373
set core_sites 2797
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# Macros
set m4_pitch 0.048
set macro_halo_x 2.16
set macro_halo_y 1.08
set min_channel 14.0
# A macro's lowest pins sit one M4 track above its edge, and the M4 obstruction of a macro that
# abuts it from below is wide metal with 72 nm of spacing, so stacked macros keep one track apart
set macro_stack_gap 0.048
set west_band_share [expr {25.0 / 150.0}]
set east_band_share [expr {30.0 / 150.0}]

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_corner_pins {core_clk core_rst_n}

# Tapcells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid straps as width, spacing between the VDD and VSS strap of a pair, and pitch of the pairs
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {0.12 2.58 5.4}
set m6_strap {0.608 0.742 2.7}
set m7_strap {0.544 0.806 2.7}
set m8_strap {1.6 1.1 5.4}
set m9_strap {1.6 9.2 21.6}
set macro_m5_strap {0.12 0.42 1.08}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Routing below the mesh, with M1 left to the cell pins and rails
set min_routing_layer M2
set max_routing_layer M7
set supply_layers {M8 M9}

# Placement, and the fanout that repair buffers to in every stage
set place_density 0.62
set max_fanout 16
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7* DFFLQ* SDFL* ICG* *TIE*}

# Spare cells, a group at each point of an 11 x 8 grid outside the macro halos, a pitch of
# 13.73 x 12.59 um on the frozen core (doc/physical.rst). The kit has no multiplexer, so the
# AO22 with an inverter serves as one.
set spare_columns 11
set spare_rows 8
set spare_gates {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
set spare_flops {SDFHx1_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12

# Clock tree, with wires estimated on M5 where the tree runs. Its buffers and the clock gates
# are SLVT, and a wider buffer stands at the core_clk pin, so that the port's driver sees one
# short wire (on the route-1 placement: latest sink 479 ps before, 323 ps after, placement parasitics)
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers BUFx12_ASAP7_75t_SL
set clock_pin_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_SL

# Timing repair after the tree and after global routing, in ps. The setup margin is the largest
# loss from global routing to the routed wires in six runs (9.7 ps) plus the ECO stage's margin.
set setup_margin 13
set hold_margin 10

# ECO on the routed database, in ps, timed on its own extraction
set eco_setup_margin 3
set eco_hold_margin 5

# Global routing, with the clock tree kept off M2 and M3 as on the stock platform
set min_clock_routing_layer M4
set routing_adjustment 0.25
set congestion_iterations 50
