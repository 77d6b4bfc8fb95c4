set design $::env(DESIGN)
set netlist $::env(NETLIST)
set corners $::env(CORNERS)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "handoff_readback: fail: $text"
}

proc finish {} {
  global design failures
  if {[llength $failures]} {
    puts "handoff_readback: $design parasitics FAIL ([llength $failures] failures)"
    foreach text $failures {
      puts "  $text"
    }
  } else {
    puts "handoff_readback: $design parasitics PASS"
  }
  exit [expr {[llength $failures] > 0}]
}

# Returns what a command prints. OpenSTA drops an error raised inside with_output_to_variable,
# so the command runs through capture_run and its error is raised here.
proc capture {command} {
  set ::capture_error ""
  with_output_to_variable text [list capture_run $command]
  if {$::capture_error ne ""} {
    error $::capture_error
  }
  return $text
}

proc capture_run {command} {
  if {[catch {uplevel #0 $command} message]} {
    set ::capture_error $message
  }
}

# INPUTS
foreach corner $corners {
  foreach file [concat $::env(LIBERTY_$corner) [list $::env(SPEF_$corner)]] {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}
if {![file readable $netlist]} {
  fail "missing input $netlist"
}
if {[llength $failures]} {
  finish
}

# LIBRARIES
# The kit's LVT comes first, because the first Liberty sets the units; blocks' views follow.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}

# NETLIST
# Taps and fill are left out of the hand-off netlist, so every leaf cell needs a timing view.
read_verilog $netlist
if {[catch {capture [list link_design -no_black_boxes $design]} text]} {
  fail "linking $design: $text"
  finish
}
puts -nonewline $text
set missing {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    dict incr missing [get_property $cell ref_name]
  }
}
dict for {name count} $missing {
  fail "$count instances of $name have no timing view"
}
set blocks {}
foreach cell [get_cells -hierarchical -quiet *] {
  set view [get_property $cell liberty_cell]
  if {$view ne "" && ![string match asap7sc7p5t_* [get_name [get_property $view library]]]} {
    dict incr blocks [get_property $cell ref_name]
  }
}
puts "handoff_readback: $design linked, [llength [get_cells -hierarchical *]] cells\
  [expr {[dict size $blocks] ? "with [join [lmap {name count} $blocks {string cat "$count $name"}] {, }]" : "of the kit alone"}]"

# PARASITICS
# Each corner's SPEF is read under its own name. A SPEF that names an object the netlist lacks
# fails, and so does any driver with loads that it leaves without parasitics. A driver whose
# net has no load (an unused half-adder output) has no wire and is only counted.
proc annotation {args} {
  set text [capture [list report_parasitic_annotation -report_unannotated {*}$args]]
  set total 0
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr total $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  list $total $pins
}

set drivers [lindex [annotation] 0]
foreach corner $corners {
  set file $::env(SPEF_$corner)
  if {[catch {capture [list read_spef -name $corner -corner $corner $file]} text]} {
    fail "reading $file at $corner: $text"
    continue
  }
  puts -nonewline $text
  set faults [lsearch -all -inline -regexp [split $text \n] {(?i)is for design|there is no|not found|warning}]
  if {[llength $faults]} {
    fail "$corner: [llength $faults] warnings reading $file, such as: [string trim [lindex $faults 0]]"
  }

  lassign [annotation -name $corner] count pins
  set loaded {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded [string map [list "\\/" /] $pin]
    }
  }
  puts [format "handoff_readback: %s %s: %d drivers, %d annotated, %d without a load, %d unannotated" \
    $design $corner $drivers [expr {$drivers - $count}] [expr {$count - [llength $loaded]}] [llength $loaded]]
  if {[llength $loaded]} {
    fail "$corner: [llength $loaded] drivers with loads have no parasitics in [file tail $file], such as [lindex $loaded 0]"
  }
}
finish
