set root [file dirname [file dirname [file normalize [info script]]]]
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_level fribourg_ddc
set lane_level ddc_lane
file mkdir $out
file delete $out/pins.tsv $out/paths.txt
set view_failures {}

proc view_fail {text} {
  lappend ::view_failures $text
  puts "view_timing: fail: $text"
}

proc view_finish {} {
  global view_failures side mode corner
  if {[llength $view_failures]} {
    puts "view_timing: $side $mode $corner FAIL ([llength $view_failures] failures)"
    foreach text $view_failures {
      puts "  [string map [list $::root/ ""] $text]"
    }
  } else {
    puts "view_timing: $side $mode $corner PASS"
  }
  exit [expr {[llength $view_failures] > 0}]
}

# Returns what a command prints. OpenSTA drops an error raised inside with_output_to_variable,
# so the command runs through view_capture_run and its error is raised here.
proc view_capture {command} {
  set ::view_capture_error ""
  with_output_to_variable text [list view_capture_run $command]
  if {$::view_capture_error ne ""} {
    error $::view_capture_error
  }
  return $text
}

proc view_capture_run {command} {
  if {[catch {uplevel #0 $command} message]} {
    set ::view_capture_error $message
  }
}

if {$side ni {view flat}} {
  view_fail "SIDE is $side, not view or flat"
  view_finish
}

# FLAT
# Flat timing reads both netlists, both SPEFs and both levels' constraints, and returns here
# with the design loaded. A failure of its own ends the session with its verdict.
if {$side eq "flat"} {
  set flat_load_only 1
  source $root/checks/flat_timing.tcl
  foreach text $failures {
    view_fail "flat design: $text"
  }
  if {[llength $view_failures]} {
    view_finish
  }
  set lane_pin_source hierarchy
}

# VIEW
# The top as its sign-off times it: the top's netlist and SPEF, the lane's Liberty view in
# every lane and the top's constraints with the sign-off helper's port budgets.
if {$side eq "view"} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      lappend libraries $kit/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
    }
  }
  lappend libraries $kit/fakeram_256x128.lib $::env(LANE_VIEW)
  set top_sdc $root/constraints/$top_level.$mode.sdc
  foreach file [concat $libraries [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $top_sdc]] {
    if {![file readable $file]} {
      view_fail "missing input $file"
    }
  }
  if {[llength $view_failures]} {
    view_finish
  }
  if {[info commands set_thread_count] ne ""} {
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  }

  # The kit's clock gates are mended as flat timing mends them (checks/flat_timing.tcl), so
  # that both sides read the same cells.
  file mkdir $out/liberty
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set handle [open $library]
      set text [read $handle]
      close $handle
      if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        view_fail "no clock gate arc to mend in $library"
        continue
      }
      set library $out/liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $library
  }

  read_verilog $::env(TOP_NETLIST)
  link_design $top_level
  set text [view_capture [list read_spef $::env(TOP_SPEF)]]
  foreach line [split $text \n] {
    if {[regexp -nocase {is for design|there is no|not found} $line]} {
      view_fail "reading $::env(TOP_SPEF): [string trim $line]"
    }
  }

  # A driver whose net has no load needs no parasitics.
  set text [view_capture {report_parasitic_annotation -report_unannotated}]
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        view_fail "driver $name has no parasitics"
      }
    }
  }

  set ::clock_tree_built 1
  set ::sta_recovery_removal_checks_enabled 1
  set text [view_capture [list read_sdc $top_sdc]]
  foreach line [split $text \n] {
    if {[regexp -nocase {not found|does nothing|no path can|matches nothing|not a valid (start|end)point} $line]} {
      view_fail "constraint without effect: [string trim $line]"
    }
  }
  if {[llength $view_failures]} {
    view_finish
  }
  set lane_pin_source view
}

# CRPR
# A pin's slack comes from the timing graph, whose required times carry the reconvergence credit
# of an endpoint's worst path back to every pin before it. With the credit on, a lane pin read
# 83 ps above its own worst path (u_lane1/word_data[102] in shift mode at SS, where the
# receiver's worst path shares the whole core_clk trunk). The credit is therefore off on both
# sides. That of a boundary path lies on the top's clock tree, which both sides read alike.
set sta_crpr_enabled 0

# LANE PINS
# Each lane pin is timed at the pins on its far side: the macro pin itself through the view,
# and flat the leaf pins that its net reaches beyond the lane's edge, inside the copy for an
# input and outside it for an output. All paths through the lane pin pass those pins.
set copies {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq $lane_level} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
  view_fail "the top holds no instance of $lane_level"
  view_finish
}

# Leaf loads of a net, through the hierarchical pins of the instances it enters; output ports
# count as loads.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      foreach inner [get_nets -quiet [list [get_full_name $pin]]] {
        lappend loads {*}[leaf_loads $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

proc far_side {pin} {
  if {$::lane_pin_source eq "view"} {
    return [list $pin]
  }
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    return [leaf_loads [get_nets -quiet [list $name]]]
  }
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[get_full_name $net] ne $name} {
      lappend loads {*}[leaf_loads $net]
    }
  }
  return $loads
}

# Slack in ps, or '-' where no path is timed.
proc worst_slack {objects property} {
  set worst ""
  foreach object $objects {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  expr {$worst eq "" ? "-" : [format %.3f $worst]}
}

# One row per lane pin: its direction, the clocks it carries, and its slack
# for setup and hold with the data rising and falling at the pin.
set columns {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
set table [open $out/pins.tsv.part w]
puts $table [join [concat {lane pin direction clocks} [dict keys $columns]] \t]
set buses {}
set rows 0
foreach copy $copies {
  foreach pin [lsort -dictionary [lmap object [get_pins -quiet $copy/*] { get_full_name $object }]] {
    set object [get_pins [list $pin]]
    set port [string range $pin [string length $copy/] end]
    set direction [get_property $object direction]
    set far [far_side $object]
    if {![llength $far]} {
      view_fail "$pin reaches no leaf pin"
      continue
    }
    set clocks {}
    foreach leaf $far {
      if {![catch {get_property $leaf clocks} found]} {
        lappend clocks {*}[lmap clock $found { get_name $clock }]
      }
    }
    set clocks [join [lsort -unique $clocks] ,]
    set row [list $copy $port $direction [expr {$clocks eq "" ? "-" : $clocks}]]
    foreach property [dict values $columns] {
      lappend row [worst_slack $far $property]
    }
    puts $table [join $row \t]
    incr rows
    set bus [regsub {\[[0-9]+\]$} $port ""]
    foreach side_name {max min} values [list [lrange $row 4 5] [lrange $row 6 7]] {
      if {$clocks eq "" && $values ne {- -}} {
        dict lappend buses "$bus $side_name" $object
      }
    }
  }
}
close $table
file rename -force $out/pins.tsv.part $out/pins.tsv
puts "view_timing: $rows lane pins of [llength $copies] copies written to $out/pins.tsv"

# PATHS
# The worst setup and hold path of each path group through each group of timed lane pins, to
# read what makes the two sides differ. Each report is a search of its own, about half a minute
# flat.
set paths [open $out/paths.txt w]
dict for {group pins} $buses {
  lassign $group bus side_name
  set text [view_capture [list report_checks -through $pins -path_delay $side_name -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2]]
  puts $paths "Lane pins $bus ([expr {$side_name eq "max" ? "setup" : "hold"}])"
  puts $paths [regsub -all -line {^Warning 1010: .*\n} $text ""]
}
close $paths
view_finish
