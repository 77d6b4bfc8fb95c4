source [file join [file dirname [info script]] design.tcl]
source $flow_dir/common/chains.tcl
load_design floorplan 0

swap_scan_flops
global_connect

save_stage scan
