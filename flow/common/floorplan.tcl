source [file join [file dirname [info script]] design.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/chains.tcl
load_design

source $flow_dir/$design/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
