source [file join [file dirname [info script]] design.tcl]
source $flow_dir/common/chains.tcl
load_design scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $placement_density -skip_io

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_groups $scan_head $scan_toward $scan_anchor
global_connect

# PORT BUFFERS
# Every data port gets its own buffer, so that the level above sees one known load and driver
# at each pin. buffer_ports leaves out clocks and the inputs under case analysis (scan_en and
# test_mode), which get theirs by insert_buffer.
buffer_ports -inputs -outputs
foreach port $case_ports {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_${port} \
    -net_name port_${port}_net
}

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design_with_case_ports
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
