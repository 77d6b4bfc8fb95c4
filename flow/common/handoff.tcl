# SETTINGS
set design $::env(DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design_dir $build_dir/$design
set out $::env(OUT)
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : $out}]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source $flow_dir/$design/setup.tcl
source $flow_dir/common/checks.tcl
file mkdir $out $work

# LAYOUT VIEWS
# Without MODE, the session writes the netlist and, where PARTS names it, the abstract of the
# final database. The parasitics come from flow/common/extract.tcl, as sign-off extracts them.
if {![info exists ::env(MODE)]} {
  set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : "netlist"}]
  read_db $design_dir/final/final.odb

  # Taps and fill carry no signal pin and stay out of the netlist.
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      set signals 0
      foreach pin [$cell getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v

  if {"abstract" in $parts} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
  exit
}

# TIMING VIEW
# One corner and one mode a session, so that each view keeps its own clock-to-output times.
set mode $::env(MODE)
set corner $::env(CORNER)
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}

# A hardened block's view (NAME_SS.lib) is taken in the session's mode and corner, and must
# exist in both. The SRAM has one typical view.
foreach view $macro_libs {
  if {[regexp {^(.*)_SS\.lib$} $view -> stem]} {
    set view [expr {$mode eq "func" ? "${stem}_$corner.lib" : "${stem}_${mode}_$corner.lib"}]
    if {![file readable $view]} {
      error "handoff: no $mode view at $corner for a block of $design: $view"
    }
  }
  read_liberty $view
}

# The model would count the clock port's driving cell into every arc, and the level above
# adds its own driver at each pin, so set_driving_cell is left out.
set source [open constraints/$design.$mode.sdc]
set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
close $source
set sdc_file $work/$view_name.sdc
set sink [open $sdc_file w]
puts -nonewline $sink $text
close $sink

read_db $design_dir/final/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl
read_spef $::env(SPEF)
write_timing_model -library_name $view_name $out/$view_name.lib
