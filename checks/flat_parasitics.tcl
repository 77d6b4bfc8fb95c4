set platform $::env(FLOW_HOME)/platforms/asap7

# KIT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The cells' Liberty gives the units and tells clock pins, whose nets take the clock wire values.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_SS] $group]
  }
}
foreach view [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
  read_lef $view
}

# ESTIMATE
# Wires are priced from the placement with the platform's layer values, for development of the
# flat run before the levels are routed and extracted.
read_def $::env(DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
