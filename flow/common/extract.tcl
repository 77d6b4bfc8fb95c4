# Extraction of a routed layout, as sign-off extracts it: OpenROAD's OpenRCX with the kit's
# rules, and each cut layer given the via resistance of the kit's RC settings.
#
# The router's own extraction read the wires of the top's scan_clk tree faster than sign-off's:
# on the routed top of release 1.0, scan_clk reached u_lane0/scan_clk at FF 290.2 ps after the
# top's pin by the route stage's SPEF and 309.5 ps by sign-off's, so that the ECO aimed at a hold
# slack 20.3 ps better than the one that flat timing then read (-5.88 ps, flat-4). The same DEF
# extracted here gives 309.5 ps, and 298.8 ps with the cut layers left without resistance
# (runs/eco.rst, extract-1). The ECO's targets and the partition's timing views read this SPEF.
#
# Run in OpenROAD: DESIGN, DEF (the routed layout) and SPEF (the file to write); the top also
# takes LANE_VIEWS for the lane's abstract.
set design $::env(DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$design/setup.tcl
foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  error "extract: missing input $::env(DEF)"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_lefs {
  read_lef $view
}
read_def $::env(DEF)

# CUT LAYERS
# The kit's technology LEF gives the vias no resistance. Its RC settings give each cut layer's in
# kilo-ohm (set_layer_rc -via), which the extractor takes in ohm from the database's layer.
set handle [open $platform/setRC.tcl]
set settings [read $handle]
close $handle
set cuts 0
foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || ![string is double -strict $kohm]} {
    error "extract: unparsed line in $platform/setRC.tcl: $line"
  }
  $tech_layer setResistance [expr {$kohm * 1000.0}]
  puts [format "extract: %s %.1f ohm" $layer [expr {$kohm * 1000.0}]]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no cut layer resistance in $platform/setRC.tcl"
}

# EXTRACTION
# The kit's rules have one corner, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
puts "extract: $design: [llength [[ord::get_db_block] getNets]] nets from $::env(DEF) to $::env(SPEF)"
