source [file join [file dirname [info script]] layout_load.tcl]

# TARGETS
# Utilization is a target, held within 3 points as in the floorplan check. Channels are a maximum.
set targets {ddc_lane 58 fribourg_ddc 52}
set tolerance 3
set channel_limit 12.0
set partitions {ddc_lane}
set failures 0

# UTILIZATION
# Standard cells, taps, SRAMs and partitions over the core, as the specification counts it. Fill
# and decap cells are left out, so that a routed layout reads like a placed one.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($scale * $scale)}]
set used {cell 0.0 tap 0.0 macro 0.0 fill 0.0}
foreach inst [$block getInsts] {
  dict set used [cell_kind $inst] [expr {[dict get $used [cell_kind $inst]] + [area_um2 $inst]}]
}
if {[dict get $used cell] == 0} {
  error "utilization: $database holds no standard cells"
}
set utilization [expr {100 * ([dict get $used cell] + [dict get $used tap] + [dict get $used macro]) / $core_area}]
set goal [dict get $targets $design]
puts [format "  core %.1f um2: standard cells %.1f%%, taps %.1f%%, macros %.1f%%, fill and decap %.1f um2 left out" \
  $core_area [expr {100 * [dict get $used cell] / $core_area}] [expr {100 * [dict get $used tap] / $core_area}] \
  [expr {100 * [dict get $used macro] / $core_area}] [dict get $used fill]]
if {abs($utilization - $goal) > $tolerance} {
  puts [format "  utilization %.1f%% is off the target of %d%% by more than %d points" $utilization $goal $tolerance]
  incr failures
}

# CHANNELS
# A channel is the gap between two partitions (instances of a hardened level) that face each other
# with no macro in between. The SRAMs are no partitions, so they bound no channel.
set macros {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "macro"} {
    lappend macros $inst
  }
}

proc box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}
}

set channels {}
foreach first $macros {
  foreach second $macros {
    if {[[$first getMaster] getName] ni $partitions || [[$second getMaster] getName] ni $partitions} {
      continue
    }
    lassign [box $first] ax0 ay0 ax1 ay1
    lassign [box $second] bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $ay1 > $by0 && $ay0 < $by1} {
      set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      set width [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && $ax1 > $bx0 && $ax0 < $bx1} {
      set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      set width [expr {$by0 - $ay1}]
    } else {
      continue
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $first && $other ne $second && [overlaps [box $other] $gap]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend channels [list [expr {$width / $scale}] "[$first getName] to [$second getName]"]
    }
  }
}
foreach channel [lsort -real -index 0 $channels] {
  lassign $channel width name
  if {$width > $channel_limit} {
    puts [format "  channel %s %.2f um, over %g um" $name $width $channel_limit]
    incr failures
  } else {
    puts [format "  channel %s %.2f um" $name $width]
  }
}
set widths [lmap channel $channels {lindex $channel 0}]
set channel_text [expr {[llength $widths] ?
  [format "%d channels of %.2f to %.2f um" [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]] :
  "no channels"}]

# VERDICT
puts [format "utilization: %s %s %.1f%% of the core, target %d%% within %d points; %s, at most %g um" $design \
  [expr {$failures ? "FAIL" : "PASS"}] $utilization $goal $tolerance $channel_text $channel_limit]
exit [expr {$failures > 0}]
