source [file join [file dirname [info script]] design.tcl]
file mkdir $design_dir/views

# MODE
# The func views serve the level above in its layout and sign-off. A shift view, written from
# the shift mode's constraints, times the chain hops into the level above in its ECO stage.
set view_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$view_mode eq "func"} {
  set view_name ${design}_$corner
} else {
  set sdc_file constraints/$design.$view_mode.sdc
  set view_name ${design}_${view_mode}_$corner
}

# CONSTRAINTS
# The views are timed without set_driving_cell, because the model would count the clock
# port's driver into every arc, and the top adds its own driver at each pin.
set source [open $sdc_file]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
close $source
set sdc_file $design_dir/views/$view_name.sdc
set sink [open $sdc_file w]
puts -nonewline $sink $text
close $sink

# The routed lane with its built tree and its wires as sign-off extracts them (extract.tcl).
set ::clock_tree_built 1
load_design route
read_spef $design_dir/extract/route.spef

# VIEWS
# One corner a session, so that each view keeps its own clock-to-output times. The
# abstract goes with the slow view.
write_timing_model -library_name $view_name $design_dir/views/$view_name.lib
if {$view_mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $design_dir/views/$design.lef
}
