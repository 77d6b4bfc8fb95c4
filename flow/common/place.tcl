source [file join [file dirname [info script]] design.tcl]
source $flow_dir/common/chains.tcl
load_design scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $placement_density -skip_io

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_groups $scan_head $scan_toward $scan_anchor
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
save_stage place
