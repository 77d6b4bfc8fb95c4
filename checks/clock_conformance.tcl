set with_timing 1
source [file join [file dirname [info script]] layout_load.tcl]

# TARGETS
# Insertion X and skew Y put every sink off the schedule in a window of width Y centred on X.
# The lane is timed from its own pin, which the top's buffered wire reaches about 25 ps after the
# top pin, so its lane_clk window is centred on 570 ps. At the top a lane pin stands for the lane's
# sinks, by the figures of the lane's own run, and lane_clk_L is judged from the top pin.
set windows {
  ddc_lane     {lane_clk {570 100}}
  fribourg_ddc {lane_clk_* {595 100} core_clk {350 80}}
}
set schedule_tolerance 20
set partitions {ddc_lane}
set failures 0

# SCHEDULE
set schedule {}
set file [open $root/flow/clock_schedule.tsv]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] level clock pattern offset
  if {![string is double -strict $offset]} {
    error "clock_conformance: schedule line not understood: $line"
  }
  if {$level eq $design} {
    lappend schedule [list $clock $pattern $offset]
  }
}
close $file

# TIMING AT SS
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_file}]
source $platform/setRC.tcl

# Each mode's scene takes the parasitics anew.
proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "parasitics of $::env(SPEF)"
  }
  # A DEF holds no routing layers, and the estimate prices clock wires by them.
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}
set parasitics [load_parasitics]

# Midway between early and late, as the flow and the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock_conformance: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc clocks_at {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Clock pins of the registers and macros that the clock reaches, clock gates left out. A pin of a
# partition stands for the partition's own sinks of that clock.
proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [clocks_at $pin]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength [lsearch -all -exact [lmap output $outputs {get_property $output is_clock}] 1]] == 0} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach inst [$::block getInsts] {
    if {[cell_kind $inst] ne "macro"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {$clock in [clocks_at $pin]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

proc partition_pin {pin} {
  set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
  expr {[[$inst getMaster] getName] in $::partitions}
}

# {sinks mean earliest latest} of a lane clock from the lane pin, as this script writes them for the
# lane, read at the first pin of a partition.
proc lane_figures {clock} {
  if {![info exists ::lane_figures]} {
    set ::lane_figures {}
    set file [open $::env(LANE_FIGURES)]
    foreach line [split [read $file] \n] {
      if {[string match "#*" $line]} {
        puts "  lane figures of [string trim [string range $line 1 end]]"
      } elseif {[llength $line] == 5} {
        dict set ::lane_figures [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $file
  }
  if {![dict exists $::lane_figures $clock]} {
    error "clock_conformance: the lane's figures hold no $clock"
  }
  dict get $::lane_figures $clock
}

# {sinks mean earliest latest} of pins, each a partition's pin counted by the lane figures of the
# partition's own clock name.
proc spread {pins local_clock} {
  set count 0
  set total 0.0
  set earliest ""
  set latest ""
  dict for {name pin} $pins {
    set at [arrival $pin]
    set figures [list 1 $at $at $at]
    if {[partition_pin $pin]} {
      lassign [lane_figures $local_clock] sinks mean low high
      set figures [list $sinks [expr {$at + $mean}] [expr {$at + $low}] [expr {$at + $high}]]
    }
    lassign $figures sinks mean low high
    incr count $sinks
    set total [expr {$total + $sinks * $mean}]
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
  }
  if {$count == 0} {
    return {0 0 0 0}
  }
  list $count [expr {$total / $count}] $earliest $latest
}

# A top clock lane_clk_L is the lane's lane_clk inside the lane.
proc local_clock {clock} {
  regsub {^lane_clk_[0-9]+$} $clock lane_clk
}

# INSERTION AND SKEW
set figures {}
set clock_means {}
set scheduled {}
foreach row $schedule {
  lassign $row clock pattern offset
  foreach pin [get_pins -quiet $pattern] {
    dict set scheduled [get_full_name $pin] $clock
  }
}
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  set pins {}
  dict for {name pin} [sinks $clock] {
    if {![dict exists $scheduled $name]} {
      dict set pins $name $pin
    }
  }
  lassign [spread $pins [local_clock $clock]] count mean earliest latest
  if {$count == 0} {
    error "clock_conformance: $clock reaches no sink"
  }
  dict set clock_means $clock $mean
  lappend figures [list $clock $count $mean $earliest $latest]
  set text [format "  %s: %d sinks off the schedule, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $clock $count $mean $earliest $latest [expr {$latest - $earliest}]]
  set window ""
  dict for {match target} [dict get $windows $design] {
    if {$window eq "" && [string match $match $clock]} {
      set window $target
    }
  }
  if {$window eq ""} {
    puts "$text, no target"
    continue
  }
  lassign $window centre width
  set low [expr {$centre - $width / 2.0}]
  set high [expr {$centre + $width / 2.0}]
  if {$earliest < $low || $latest > $high} {
    puts [format "%s, outside %g to %g ps" $text $low $high]
    incr failures
  } else {
    puts [format "%s, within %g to %g ps" $text $low $high]
  }
}

# SCHEDULE
# Each scheduled pin lands within 20 ps of its clock's mean arrival off the schedule plus its offset.
foreach row $schedule {
  lassign $row clock pattern offset
  set pins [get_pins -quiet $pattern]
  if {![dict exists $clock_means $clock] || [llength $pins] == 0} {
    puts "  $pattern: no pin of clock $clock, as the schedule names it"
    incr failures
    continue
  }
  set target [expr {[dict get $clock_means $clock] + $offset}]
  set worst 0.0
  set arrivals {}
  foreach pin $pins {
    if {$clock ni [clocks_at $pin]} {
      error "clock_conformance: [get_full_name $pin] is scheduled on $clock, which does not reach it"
    }
    set at [arrival $pin]
    lappend arrivals $at
    set worst [expr {max($worst, abs($at - $target))}]
  }
  set text [format "  %s: %d pins, %.1f to %.1f ps, scheduled %.1f ps (%s mean %+g), worst %.1f ps off" $pattern \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $clock $offset $worst]
  if {$worst > $schedule_tolerance} {
    puts "$text, more than $schedule_tolerance ps"
    incr failures
  } else {
    puts "$text, within $schedule_tolerance ps"
  }
}

# LANE PINS
# The top's share of each lane clock is its wire to the lane pin. ring_clk and scan_clk have no
# target, and their hops run from lane to lane, so their arrival at each lane pin is listed too.
proc lane_pins {label clocks} {
  set arrivals {}
  foreach clock $clocks {
    dict for {name pin} [sinks $clock] {
      if {[partition_pin $pin]} {
        lappend arrivals [format "%s %.1f" [get_name [get_cells -of_objects $pin]] [arrival $pin]]
      }
    }
  }
  if {[llength $arrivals]} {
    set times [lmap item $arrivals {lindex $item 1}]
    puts [format "  %s at the lane pins: %.1f to %.1f ps, spread %.1f ps (%s)" $label \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [join [lsort -dictionary $arrivals] ", "]]
  }
}
lane_pins lane_clk_L [lsearch -all -inline [lmap clock [all_clocks] {get_name $clock}] lane_clk_*]
lane_pins ring_clk ring_clk

# The shift mode takes the place of the functional one, whose figures are all taken by now.
set_mode shift
read_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/constraints/$design.shift.sdc"}]
load_parasitics
lassign [spread [sinks scan_clk] scan_clk] count mean earliest latest
if {$count == 0} {
  error "clock_conformance: scan_clk reaches no sink in the shift mode"
}
lappend figures [list scan_clk $count $mean $earliest $latest]
puts [format "  scan_clk: %d sinks, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, no target" \
  $count $mean $earliest $latest [expr {$latest - $earliest}]]
lane_pins scan_clk scan_clk

# FIGURES
# The lane's run leaves its figures for the top's.
if {[info exists ::env(FIGURES)]} {
  set file [open $::env(FIGURES) w]
  puts $file "# $design $database, $parasitics"
  foreach line $figures {
    puts $file [format "%s %d %.2f %.2f %.2f" {*}$line]
  }
  close $file
}

# VERDICT
puts [format "clock_conformance: %s %s at SS, %d failures, %s" $design [expr {$failures ? "FAIL" : "PASS"}] \
  $failures $parasitics]
exit [expr {$failures > 0}]
