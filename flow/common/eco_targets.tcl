set design $::env(DESIGN)
set corner $::env(CORNER)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_dir $build_dir/$design
set out $design_dir/eco/targets
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/eco.tcl
if {![info exists eco_sdc]} {
  set eco_sdc $sdc_file
}
if {![info exists eco_macro_libs]} {
  set eco_macro_libs $macro_libs
}
if {$corner ni $eco_corners} {
  error "eco_targets: corner $corner is not one of the ECO's corners $eco_corners"
}
file mkdir $out
file delete $out/$corner.tsv $design_dir/eco/targets.tsv

# Returns what a command prints. OpenSTA runs the body of with_output_to_variable in a scope of
# its own and drops its errors, so the command is passed whole and its error is raised here.
proc capture {command} {
  set ::capture_error ""
  with_output_to_variable text [list capture_run $command]
  if {$::capture_error ne ""} {
    error $::capture_error
  }
  puts -nonewline $text
  return $text
}

proc capture_run {command} {
  if {[catch {uplevel #0 $command} message]} {
    set ::capture_error $message
  }
}

# INPUTS
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    lappend libraries $kit/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}
foreach view $eco_macro_libs {
  lappend libraries [string map [list _SS.lib _$corner.lib] $view]
}
set netlist $design_dir/route/$design.v
set parasitics $design_dir/extract/route.spef
foreach file [concat $libraries [list $netlist $parasitics $eco_sdc]] {
  if {![file readable $file]} {
    error "eco_targets: missing input $file"
  }
}

# LIBRARIES
# The kit's clock gates give GCLK's falling arc a condition (ENA or SE), with which OpenSTA
# passes no edge through a gate whose SE is held at 1 in shift mode. Each sequential library is
# read from a copy without that condition, as flat timing reads it.
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
      error "eco_targets: no clock gate arc to mend in $library"
    }
    set library $out/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}

# ROUTED DESIGN
read_verilog $netlist
link_design $design
set text [capture [list read_spef $parasitics]]
set faults [lsearch -all -inline -regexp [split $text \n] {(?i)is for design|there is no|not found}]
if {[llength $faults]} {
  error "eco_targets: [llength $faults] warnings reading $parasitics, such as: [lindex $faults 0]"
}
set ::clock_tree_built 1
set text [capture [list read_sdc $eco_sdc]]
set faults [lsearch -all -inline -regexp [split $text \n] {not found|does nothing|matches nothing}]
if {[llength $faults]} {
  error "eco_targets: [llength $faults] lines of $eco_sdc name or do nothing, such as: [lindex $faults 0]"
}

# ENDPOINTS
# Each endpoint of the ECO's patterns with its hold and setup slack at this corner, in ps. An
# endpoint that no check times is written with '-'.
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  format %.2f $value
}

set rows {}
set timed 0
foreach pattern $eco_endpoints {
  set pins [get_pins -quiet -hierarchical $pattern]
  if {![llength $pins]} {
    error "eco_targets: endpoint pattern $pattern matches nothing"
  }
  foreach pin $pins {
    set name [string map [list "\\/" /] [get_full_name $pin]]
    set hold [slack $pin min]
    set setup [slack $pin max]
    if {$hold ne "-"} {
      incr timed
    }
    lappend rows [join [list $name $hold $setup] \t]
  }
}
set handle [open $out/$corner.tsv.part w]
puts $handle [join [list pin hold setup] \t]
puts $handle [join $rows \n]
close $handle
file rename -force $out/$corner.tsv.part $out/$corner.tsv
puts "eco_targets: $design $corner: [llength $rows] endpoints, $timed timed for hold"

# TARGETS
# Once every corner of the ECO has its slacks, the endpoints whose hold is under the margin at
# one corner or more are listed with their slacks at each corner.
foreach other $eco_corners {
  if {![file exists $out/$other.tsv]} {
    puts "eco_targets: $other not timed yet"
    exit 0
  }
}
set table {}
foreach other $eco_corners {
  set handle [open $out/$other.tsv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name hold setup
    dict set table $name hold_$other $hold
    dict set table $name setup_$other $setup
  }
  close $handle
}
set columns [concat [lmap other $eco_corners { string cat hold_ $other }] [lmap other $eco_corners { string cat setup_ $other }]]
set targets {}
dict for {name slacks} $table {
  if {[dict size $slacks] != [llength $columns]} {
    error "eco_targets: $name is not timed at every corner"
  }
  set short 0
  foreach other $eco_corners {
    set hold [dict get $slacks hold_$other]
    if {$hold ne "-" && $hold < $eco_hold_margin} {
      set short 1
    }
  }
  if {$short} {
    lappend targets [join [concat [list $name] [lmap column $columns { dict get $slacks $column }]] \t]
  }
}
# Both sessions may end together, so each writes a file of its own and renames it.
set part $design_dir/eco/targets.tsv.$corner
set handle [open $part w]
puts $handle "# OpenSTA hold and setup slack (ps) on the routed netlist, extracted as sign-off extracts it,"
puts $handle "# written by flow/common/eco_targets.tcl: endpoints under the hold margin of $eco_hold_margin ps"
puts $handle [join [concat pin $columns] \t]
if {[llength $targets]} {
  puts $handle [join $targets \n]
}
close $handle
file rename -force $part $design_dir/eco/targets.tsv
puts "eco_targets: $design: [llength $targets] endpoints under the hold margin of $eco_hold_margin ps"
foreach line $targets {
  puts "  $line"
}
