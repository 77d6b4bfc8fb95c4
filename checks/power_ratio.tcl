# LIBRARIES, NETLIST AND CONSTRAINTS
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
set ::clock_tree_built $::env(POWER_TREE)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Pairs of instance path and SPEF file, "-" for the level itself. Without them the loads are pin
# capacitances alone.
foreach {path spef} $::env(POWER_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# CLOCK NETWORK BEFORE THE TREE
# An unbuffered gate or mux output drives thousands of clock pins, and the timer caps the activity
# of a pin at one transition per slew, which is then several ns. Before the tree, the clock
# network therefore gets POWER_CLOCK_SLEW (ps), the clock-pin slew that sign-off allows a built
# tree on this kit, both in the graph and as the ideal clocks' slew.
if {!$::env(POWER_TREE)} {
  set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
  set sinks [get_pins -of_objects $leaf_cells -filter "is_clock == 1"]
  set clock_cells [list]
  foreach cell [get_fanin -to $sinks -flat -only_cells] {
    if {![get_property $cell is_hierarchical] && ![dict exists $registers [get_full_name $cell]]} {
      lappend clock_cells $cell
    }
  }
  set drivers [get_pins -of_objects $clock_cells -filter "direction == output"]
  set_assigned_transition $::env(POWER_CLOCK_SLEW) [concat $sinks $drivers]
  puts "power_ratio_clock: [llength $sinks] clock pins and [llength $drivers] clock cell outputs at $::env(POWER_CLOCK_SLEW) ps"
}

# ACTIVITY
# One line per simulated signal bit: path, transitions per ns, share of time high.
set table [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name density duty
  dict set table $name [list $density $duty]
}
close $handle
if {[dict size $table] == 0} {
  puts "power_ratio: ERROR no activity in $::env(POWER_ACTIVITY)"
  exit 1
}
set_cmd_units -time ns

# PORTS
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set inputs 0
set input_hits 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  incr inputs
  if {[dict exists $table $name]} {
    lassign [dict get $table $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr input_hits
  }
}

# CELL OUTPUTS
# An activity from a simulation of the netlist, or of a cell that the RTL instantiates, names the
# output pin itself. From the RTL, a synthesized register is found by its RTL bit, which is its
# name up to the first "$", and its QN takes the complement, because synthesis keeps each
# register's polarity. The netlist joins a generate scope to the name below it by a dot, where the
# simulation has a level.
set outputs [get_pins -of_objects $leaf_cells -filter "direction == output"]
set cell_hits 0
set register_hits 0
set register_outputs 0
set missed [list]
foreach pin $outputs {
  set name [get_full_name $pin]
  set cell_name [file dirname $name]
  set is_register [dict exists $registers $cell_name]
  if {$is_register} {
    incr register_outputs
  }
  set path [string map {. /} $name]
  if {[dict exists $table $path]} {
    lassign [dict get $table $path] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    if {$is_register} {
      incr register_hits
    } else {
      incr cell_hits
    }
    continue
  }
  if {!$is_register} {
    continue
  }
  set key [string map {. /} [regsub {\$.*$} $cell_name ""]]
  if {![dict exists $table $key]} {
    lappend missed $name
    continue
  }
  lassign [dict get $table $key] density duty
  if {[file tail $name] eq "QN"} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density $density -duty $duty
  incr register_hits
}

# FORCED ACTIVITY
# Patterns on netlist pin names with an activity that replaces the simulated one (bad cases).
set forced 0
if {$::env(POWER_FORCE) ne ""} {
  set rules [list]
  set handle [open $::env(POWER_FORCE)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend rules [split [string trim $line] "\t"]
    }
  }
  close $handle
  foreach pin $outputs {
    set name [get_full_name $pin]
    foreach rule $rules {
      lassign $rule pattern density duty
      if {[string match $pattern $name]} {
        set_power_activity -pins $pin -density $density -duty $duty
        incr forced
        break
      }
    }
  }
  if {$forced == 0} {
    puts "power_ratio: ERROR no pin matches $::env(POWER_FORCE)"
    exit 1
  }
}

set drivers [expr {[llength $outputs] + $inputs}]
set annotated [expr {$input_hits + $cell_hits + $register_hits}]
puts "power_ratio_annotation: registers $register_hits of $register_outputs, other cell outputs $cell_hits of\
  [expr {[llength $outputs] - $register_outputs}], inputs $input_hits of $inputs, forced $forced,\
  drivers $annotated of $drivers"
foreach name [lrange $missed 0 19] {
  puts "power_ratio_missed: $name"
}

# MACROS
# The SRAM figures are estimates from the specification's power per macro, scaled by its clock.
set macros [get_cells -hierarchical * -filter "is_memory == 1"]
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    puts "power_ratio_macro: [get_full_name $cell] [lindex [get_property $pin activity] 0]"
  }
}

# POWER
report_power -format json -digits 6 > $::env(POWER_REPORT)
set parts [get_cells * -filter "is_hierarchical == 1"]
if {[llength $parts] > 0} {
  report_power -instances $parts -format json -digits 6 > $::env(POWER_REPORT).parts
}
if {[llength $macros] > 0} {
  report_power -instances $macros -format json -digits 6 > $::env(POWER_REPORT).macros
}
puts "power_ratio_done: $::env(POWER_REPORT)"
