set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set view ${design}_${mode}_$corner
set work $::env(WORK)
set failures {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common timing_session.tcl]

proc fail {text} {
  lappend ::failures $text
  puts "handoff_readback: fail: $text"
}

proc finish {} {
  global design mode corner failures
  if {[llength $failures]} {
    puts "handoff_readback: $design $mode $corner constraints FAIL ([llength $failures] failures)"
    foreach text $failures {
      puts "  $text"
    }
  } else {
    puts "handoff_readback: $design $mode $corner constraints PASS"
  }
  exit [expr {[llength $failures] > 0}]
}

# INPUTS
foreach file [concat $::env(LIBERTY) [list $::env(NETLIST) $::env(SPEF) $::env(FIGURES) $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# TEXT
# The SDC is first run in a safe interpreter that knows only SDC commands and object queries.
# Any other command (source, a Tcl command, a helper's procedure) and any word that names a file
# is a fault, because the chip team reads the file alone.
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set queries {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  all_clocks all_inputs all_outputs all_registers}

set commands 0
set others {}
set files {}
set references {}
set designs {}

proc file_word {word} {
  if {[regexp {^(/|~|\.\.?/)|\.(tcl|sdc|lib|gz|spef|v|lef|def|db|odb)$} $word]} {
    return 1
  }
  expr {[regexp {[/.]} $word] && ([file exists $word] || [file exists [file join [file dirname $::sdc] $word]])}
}

proc sdc_command {name args} {
  incr ::commands
  foreach word $args {
    if {[file_word $word]} {
      dict lappend ::files $name $word
    }
  }
  if {$name eq "current_design"} {
    lappend ::designs {*}$args
  }
  if {[set at [lsearch -exact $args -reference_pin]] >= 0} {
    dict incr ::references [lindex $args $at+1]
  }
  return ""
}

proc sdc_query {name args} {
  foreach word $args {
    if {[file_word $word]} {
      dict lappend ::files $name $word
    }
  }
  return "<$name $args>"
}

proc other_command {name args} {
  dict lappend ::others $name [string range [join $args] 0 80]
  foreach word $args {
    if {[file_word $word]} {
      dict lappend ::files $name $word
    }
  }
  return ""
}

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ne "list"} {
    $reader hide $command
  }
}
foreach command $sdc_commands {
  $reader alias $command sdc_command $command
}
foreach command $queries {
  $reader alias $command sdc_query $command
}
$reader alias unknown other_command
if {[catch {$reader invokehidden source $sdc} message]} {
  regexp {line (\d+)\)} $::errorInfo -> line
  fail "the SDC stops at line [expr {[info exists line] ? $line : "?"}] in a plain reading: $message"
}
interp delete $reader

dict for {name calls} $others {
  fail "$name is no SDC command ([llength $calls] in the file, the first '$name [lindex $calls 0]')"
}
dict for {name words} $files {
  fail "$name names a file: [lindex $words 0]"
}
if {$designs ne [list $design]} {
  fail "current_design names '$designs', not $design"
}
puts "handoff_readback: $design $mode $corner text: $commands SDC commands,\
  [tcl::mathop::+ 0 {*}[dict values $references]] budgets against [dict size $references]\
  reference [expr {[dict size $references] == 1 ? "pin" : "pins"}],\
  [expr {[dict size $others] || [dict size $files] ? "other commands or files named" : "nothing else"}]"

# SESSION
# The session knows no helper. None of the sign-off command's SDC procedures may exist before or
# after the SDC is read, and the SDC may define no procedure or namespace of its own.
set helper {at_mean_arrival mean_clock_arrival}
foreach name $helper {
  if {[info commands ::$name] ne ""} {
    fail "the session knows $name before the SDC is read"
  }
}
read_timing_libraries $::env(LIBERTY) $work/liberty_$view
read_verilog $::env(NETLIST)
if {[catch {capture [list link_design -no_black_boxes $design]} text]} {
  fail "linking $design: $text"
  finish
}
if {[catch {capture [list read_spef $::env(SPEF)]} text]} {
  fail "reading $::env(SPEF): $text"
  finish
}

set procedures [info procs ::*]
set namespaces [namespace children ::]
set ::clock_tree_built 1
set read [expr {![catch {capture [list read_sdc $sdc]} text]}]
if {!$read} {
  fail "reading the SDC: [lindex [split $text \n] 0]"
} else {
  set warnings [regexp -all -line -inline {^.*(Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings reading the SDC, such as: [string trim [lindex $warnings 0]]"
  }
}
foreach name $helper {
  if {[info commands ::$name] ne ""} {
    fail "the SDC brings in $name"
  }
}
set added {}
foreach name [concat [info procs ::*] [namespace children ::]] {
  if {$name ni $procedures && $name ni $namespaces} {
    lappend added $name
  }
}
if {[llength $added]} {
  fail "the SDC defines [join $added {, }]"
}
if {!$read} {
  fail "not timed, because the SDC was not read"
  finish
}

# TIMING
# The written SDC must give the figures that the project's SDC gave on the same netlist, SPEF
# and libraries when it was written: the clocks, and every endpoint's worst slack by check.
set summary [write_timing_figures $work/$view.timing]
foreach {label file} [list written $work/$view.timing reference $::env(FIGURES)] {
  set handle [open $file]
  set rows($label) [split [string trimright [read $handle] \n] \n]
  close $handle
}
set differ {}
foreach {label other} {written reference reference written} {
  foreach row $rows($other) {
    set known($other,$row) 1
  }
  foreach row $rows($label) {
    if {![info exists known($other,$row)]} {
      lappend differ "$label: $row"
    }
  }
}
set figures [lmap line $summary {
  lassign $line - side endpoints ends worst
  format "%s %s endpoints, worst %s ps" [expr {$side eq "max" ? "setup" : "hold"}] $endpoints $worst
}]
puts "handoff_readback: $design $mode $corner timing: [join $figures {, }],\
  [llength $rows(written)] rows, [llength $differ] differ from the project's SDC"
if {[llength $differ]} {
  fail "[llength $differ] rows of the timing differ from the project's SDC, such as [lindex $differ 0]"
}
finish
