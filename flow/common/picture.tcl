# LAYOUT PICTURE
# Reads a stage's DEF with the kit's and the macros' LEFs and saves a PNG.
set design $::env(DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$design/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_lefs {
  read_lef $view
}
read_def $::env(DEF)

save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/M7 false} -display_option {Layers/M6 false} -display_option {Layers/M5 false} -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
