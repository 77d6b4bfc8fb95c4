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
# The route stage's extraction, read at each corner as that stage reads it.
foreach corner $eco_corners {
  read_spef -corner $corner $design_dir/route/$design.spef
}

set block [ord::get_db_block]
foreach pattern $eco_frozen {
  foreach inst [get_cells -hierarchical -quiet $pattern] {
    set_dont_touch $inst
  }
}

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
# Hold is mended by buffers in front of the listed endpoints alone, one at a time, while setup
# keeps its margin, and the rest of the design stays as routed.
remove_fillers
# Only cells that the repair adds or resizes may move.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# The endpoints' worst hold before the repair, at each corner.
foreach corner $eco_corners {
  foreach pattern $eco_endpoints {
    report_checks -path_delay min -corner $corner -to [get_pins -quiet -hierarchical $pattern] \
      -group_path_count 3 -format end
  }
}
global_route -start_incremental
set added 0
foreach pattern $eco_endpoints {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    set stages 0
    while {[get_property $pin slack_min] < $eco_hold_margin && $stages < $eco_hold_stages_max} {
      set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold_net]
      if {[get_property $pin slack_max] < $eco_setup_margin} {
        remove_buffers $buffer
        break
      }
      incr stages
      incr added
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
