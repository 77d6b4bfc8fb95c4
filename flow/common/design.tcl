# SETTINGS
set design $::env(DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_dir $build_dir/$design
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $threads
source $flow_dir/$design/setup.tcl
source $flow_dir/common/checks.tcl

# KIT
# A stage that repairs hold sets corners to {SS FF} before it sources this file; the others, and
# every view, load the one corner of CORNER.
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_lefs {
  read_lef $view
}
foreach lib_corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $lib_corner] $group]
    }
  }
  # The SRAM has one typical view, and a lane view is written for each corner.
  foreach view $macro_libs {
    read_liberty {*}$option [string map [list _SS.lib _$lib_corner.lib] $view]
  }
}

# Reads the netlist, or the database of an earlier stage, with the constraints and wire values.
proc load_design {{stage ""} {constraints 1}} {
  global design design_dir sdc_file platform
  if {$stage eq ""} {
    set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$design_dir/synth/synth.v"}]
    read_verilog $netlist
    link_design $design
  } else {
    read_db $design_dir/$stage/$design.odb
  }
  if {$constraints} {
    read_constraints $sdc_file
  }
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Saves the stage's database, DEF and netlist.
proc save_stage {stage} {
  global design design_dir
  file mkdir $design_dir/$stage
  write_db $design_dir/$stage/$design.odb
  write_def $design_dir/$stage/$design.def
  write_verilog $design_dir/$stage/$design.v
  report_design_area
}

# Repairs slew, capacitance and fanout on every net, those of the case ports too. A net that case
# analysis holds constant carries no slew, so repair left scan_en's branches as they came: a
# BUFx2 drove 39 SE pins at 346 ps against the 320 ps limit at SS in the top's sign-off run
# (signoff-top-2). The flow's constraints are the func mode's, which hold each case port at 0;
# they are held so again once repair has run.
proc repair_design_with_case_ports {} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $::case_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
