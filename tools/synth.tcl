# OPTIONS
set repeated {-lib -lef -blackbox -param}
set options [dict create -threads 4 -rc {} -sdc_dir {} -lib {} -lef {} -blackbox {} -param {}]
foreach {key value} $argv {
  if {$key in $repeated} {
    dict lappend options $key $value
  } elseif {[dict exists $options $key] || $key in {-top -files -sdc -out}} {
    dict set options $key $value
  } else {
    error "synth.tcl: unknown option $key"
  }
}
foreach key {-top -files -sdc -out -lib} {
  if {![dict exists $options $key] || [dict get $options $key] eq ""} {
    error "synth.tcl: missing option $key"
  }
}
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# LIBRARIES
# Read in the order given, which tools/tools.mk sets: the first one gives the units.
foreach lib [dict get $options -lib] {
  read_liberty $lib
}
foreach lef [dict get $options -lef] {
  read_lef $lef
}
if {[dict get $options -rc] ne ""} {
  flow_source [dict get $options -rc]
}

# Flops without a scan twin (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQNx1),
# scan flops, clock gates and latches come only from the cell wrappers, where
# they are instantiated. The xp and x1p sizes are barred as in the platform.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}

# DESIGN
# Registers keep their names and polarity, and none is merged or dropped as
# constant, so that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# Modules keep their ports as written, so that constraints and layout scripts
# name the same leaf pins in the RTL and in the netlist (u_lane_clk_mux/u_out/Y).
set_keep_hierarchy -all -in_place

set sources {}
set list [open [dict get $options -files]]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list

set rtl_options [list -top [dict get $options -top]]
foreach module [dict get $options -blackbox] {
  lappend rtl_options -blackbox $module
}
foreach assignment [dict get $options -param] {
  lappend rtl_options -parameter $assignment
}
read_rtl {*}$rtl_options {*}$sources

if {[dict get $options -sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]
} else {
  read_sdc [dict get $options -sdc]
}

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
report_memories > $out/memories.txt
