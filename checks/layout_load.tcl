set design $::env(DESIGN)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# KIT AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : $macro_lefs}] {
  read_lef $view
}
if {[info exists with_timing]} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # SS] $group]
    }
  }
  foreach view $macro_libs {
    read_liberty $view
  }
}

# LAYOUT
# The router's own database or a DEF of any stage.
set database $::env(DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_def $database
}
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Fill and decap cells are LEF class CORE SPACER, taps CORE WELLTAP (end caps count as taps).
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_SPACER {return fill}
    CORE_WELLTAP - ENDCAP* {return tap}
    default {return cell}
  }
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::scale * $::scale)}
}
