set corners {SS FF}
source [file join [file dirname [info script]] design.tcl]
load_design cts 0
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
file mkdir $design_dir/route

# GLOBAL ROUTE
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $design_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup at SS and hold at both corners, on the global routes, before any wire is drawn. The
# clock tree's delay stages are dont_touch from the tree stage.
repair_design_with_case_ports
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
# The kit's technology LEF has no antenna rules, so check_antennas is run and nothing is
# repaired.
detailed_route -output_drc $design_dir/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are saved ahead of extraction, which drops the router's patches.
save_stage route

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $design_dir/route/$design.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $design_dir/route/$design.spef
}

# REPORTS
check_constrained
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner_name $corners {
  report_checks -corner $corner_name -path_delay min -format end -group_path_count 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
# The same with the case ports free, as sign-off's other mode drives them.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
puts "route: limits with the case ports free"
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
