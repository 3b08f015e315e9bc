# Legal placement
source flow/common.tcl
load_stage 3_2_resize

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_detail_place
