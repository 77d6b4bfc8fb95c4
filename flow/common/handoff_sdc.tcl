# SETTINGS
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set view ${design}_${mode}_$corner
set work $::env(WORK)
source [file join [file dirname [info script]] timing_session.tcl]
file mkdir $work

# LIBRARIES
# The LEFs tell the SDC helper which instances are macros, and it leaves those out of the
# clock's sinks, as sign-off does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_timing_libraries $::env(LIBERTY) $work/liberty_$view

# FINAL LAYOUT
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# CONSTRAINTS
# The project's SDC is read as sign-off reads it, one corner a session with the tree built, so
# that at_mean_arrival names the register nearest the mean clock arrival at this corner.
set ::clock_tree_built 1
set text [capture [list read_sdc constraints/$design.$mode.sdc]]
puts -nonewline $text
set faults [regexp -all -line -inline {^.*(not found|does nothing|Error).*$} $text]
if {[llength $faults]} {
  error "handoff_sdc: [llength $faults] lines of constraints/$design.$mode.sdc name or do nothing: [lindex $faults 0]"
}

# TIMING AND SDC
# The read-back times the written SDC again and must find these figures. write_sdc gives every
# budget with the pin that the helper chose and every query as the objects that it found.
foreach line [write_timing_figures $work/$view.timing] {
  puts "handoff_sdc: $view $line"
}
write_sdc -no_timestamp $::env(OUT)
puts "handoff_sdc: $view written to $::env(OUT)"
