# Well taps and end caps
source flow/common.tcl
load_stage 2_4_pin_place

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $min_channel

save_stage 2_5_tapcell
