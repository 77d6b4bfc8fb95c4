set design $::env(DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_dir $build_dir/$design
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/eco.tcl
source $flow_dir/common/checks.tcl
# A level may time its ECO in another mode, with its blocks' views of that mode.
if {![info exists eco_sdc]} {
  set eco_sdc $sdc_file
}
if {![info exists eco_macro_libs]} {
  set eco_macro_libs $macro_libs
}

# KIT AT EACH CORNER
define_corners {*}$eco_corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_lefs {
  read_lef $view
}
foreach corner $eco_corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
    }
  }
  foreach view $eco_macro_libs {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $view]
  }
}

# ROUTED DESIGN
read_db $design_dir/route/$design.odb
set ::clock_tree_built 1
read_constraints $eco_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Sign-off's extraction of the routed layout (flow/common/extract.tcl), read at each corner.
foreach corner $eco_corners {
  read_spef -corner $corner $design_dir/extract/route.spef
}

set block [ord::get_db_block]
foreach pattern $eco_frozen {
  foreach inst [get_cells -hierarchical -quiet $pattern] {
    set_dont_touch $inst
  }
}

# TARGETS
# The endpoints to mend and their slacks come from sign-off's timer (eco_targets.tcl), because
# the router's own timer reads hold tens of ps apart from it. Each target needs hold added at
# each corner up to the margin, as the router measures the change, and keeps setup above its
# margin by sign-off's setup slack less the delay that the router adds.
set targets_file $design_dir/eco/targets.tsv
if {![file readable $targets_file]} {
  error "eco: missing $targets_file"
}
set handle [open $targets_file]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^#|^\s*$}]
close $handle
set columns [split [lindex $lines 0] \t]
foreach corner $eco_corners {
  foreach side {hold setup} {
    if {"${side}_$corner" ni $columns} {
      error "eco: $targets_file has no column ${side}_$corner"
    }
  }
}
set reachable {}
foreach pattern $eco_endpoints {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    dict set reachable [string map [list "\\/" /] [get_full_name $pin]] $pin
  }
}
set targets {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    error "eco: unparsed line in $targets_file: $line"
  }
  set row {}
  foreach column $columns field $fields {
    if {$column ne "pin" && $field ne "-" && ![string is double -strict $field]} {
      error "eco: unparsed line in $targets_file: $line"
    }
    dict set row $column $field
  }
  set name [dict get $row pin]
  if {![dict exists $reachable $name]} {
    error "eco: target $name matches none of the endpoint patterns [join $eco_endpoints {, }]"
  }
  lappend targets [dict get $reachable $name] $row
}
puts "eco: [expr {[llength $targets] / 2}] targets from $targets_file"

# Nets on the endpoints' paths before the repair, to compare with after it.
proc net_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
      }
    }
    dict set drivers [$net getName] [list $driver [llength [$net getITerms]]]
  }
  return $drivers
}
set before [net_drivers]

# REPAIR
# Hold is mended by buffers in front of the targets alone, one at a time, and the rest of the
# design stays as routed.
remove_fillers
# Only cells that the repair adds or resizes may move.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# The router's slack at a pin at each corner, in corner order.
proc corner_slacks {pin side} {
  lmap corner $::eco_corners {
    set worst ""
    foreach end [find_timing_paths -to $pin -path_delay $side -corner $corner] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "eco: the router times no [expr {$side eq "min" ? "hold" : "setup"}] path to [get_full_name $pin] at $corner"
    }
    set worst
  }
}

global_route -start_incremental
set added 0
foreach {pin row} $targets {
  set name [dict get $row pin]
  set need {}
  set setup_room {}
  foreach corner $eco_corners {
    set hold [dict get $row hold_$corner]
    lappend need [expr {$hold eq "-" ? 0 : $eco_hold_margin - $hold}]
    set setup [dict get $row setup_$corner]
    lappend setup_room [expr {$setup eq "-" ? "" : $setup - $eco_setup_margin}]
  }
  set hold_start [corner_slacks $pin min]
  set setup_start [corner_slacks $pin max]
  set gain [lmap corner $eco_corners { expr 0.0 }]
  set stages 0
  set limit {}
  while {$stages < $eco_hold_stages_max} {
    set short 0
    foreach wanted $need got $gain {
      if {$got < $wanted} {
        set short 1
      }
    }
    if {!$short} break
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net]
    set loss [lmap start $setup_start now [corner_slacks $pin max] { expr {$start - $now} }]
    foreach corner $eco_corners room $setup_room lost $loss {
      if {$room ne "" && $lost > $room} {
        lappend limit $corner
      }
    }
    if {[llength $limit]} {
      remove_buffers $buffer
      break
    }
    set gain [lmap start $hold_start now [corner_slacks $pin min] { expr {$now - $start} }]
    incr stages
    incr added
  }
  set figures {}
  foreach corner $eco_corners start $hold_start wanted $need got $gain {
    lappend figures [format "%s hold %s (router %.2f), added %.2f, needed %.2f" $corner \
      [dict get $row hold_$corner] $start $got [expr {max($wanted, 0)}]]
  }
  puts "eco: $name: buffers $stages; [join $figures {; }][expr {[llength $limit] ? "; stopped by setup at [join $limit {, }]" : ""}]"
  foreach wanted $need got $gain corner $eco_corners {
    if {$got < $wanted} {
      puts [format "eco: %s stays %.2f ps short of the hold margin at %s" $name [expr {$wanted - $got}] $corner]
    }
  }
}
puts "eco: $added hold buffers"
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net whose driver, load count or driver place changed loses its wires and is routed again.
set touched 0
dict for {name state} [net_drivers] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
file mkdir $design_dir/eco
detailed_route -output_drc $design_dir/eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
foreach corner $eco_corners {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 1 -format end
  }
}
report_checks -path_delay min -group_path_count 5 -format end
write_db $design_dir/eco/$design.odb
write_def $design_dir/eco/$design.def
write_verilog $design_dir/eco/$design.v
