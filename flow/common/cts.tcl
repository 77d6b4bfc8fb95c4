source [file join [file dirname [info script]] design.tcl]
load_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$design/clock.tcl

# Adds one buffer in front of a single load pin and returns the new instance.
proc buffer_before {pin cell location name} {
  lappend ::delay_buffers [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
    -buffer_name $name -net_name ${name}_net]
  lindex $::delay_buffers end
}
set delay_buffers {}

# Midway between early and late, as the port budgets count it.
proc pin_arrival {pin} {
  set pin [get_pins $pin]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

proc pins_by_net {pattern} {
  set nets {}
  foreach pin [get_pins $pattern] {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  return $nets
}

# SKEW SCHEDULE
# The committed schedule lists each group clocked early or late on purpose, by its offset from
# the clock's mean sink arrival.
set late_groups {}
set early_groups {}
set schedule [open $flow_dir/clock_schedule.tsv]
foreach line [split [read $schedule] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] level clock pattern offset
  if {$level eq $design && $clock eq $clock_name} {
    if {$offset > 0} {
      lappend late_groups $pattern [expr {$offset + 0}]
    } else {
      lappend early_groups $pattern [expr {$offset + 0}]
    }
  }
}
close $schedule

# ROOT CELLS
# They go where the level's settings put them, and legal placement then moves them onto the
# nearest free sites of the right row.
foreach {cell location} $root_cells {
  place_inst -name $cell -location $location -status PLACED
}
if {[llength $root_cells]} {
  detailed_placement
}

# TRUNK
# A level may draw its own trunk. Its script then names the nets that the tree builder builds
# leaf trees on, and may give a proc that balances its taps once they stand.
set tree_nets {}
set climb_stops {}
if {[info exists clock_trunk]} {
  source $flow_dir/$design/$clock_trunk
}

# TREE
foreach {pattern latency} $tree_pin_latencies {
  set_clock_latency $latency [get_pins $pattern]
}
if {[llength $tree_nets]} {
  lappend clock_tree_options -clk_nets $tree_nets
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr {*}$clock_tree_options
estimate_parasitics -placement

# The pre-tree offsets of the SDC sit on pins as ideal latency, which would hide every branch
# measured or built below.
unset_clock_latency [all_registers -clock_pins]
foreach {pattern latency} $tree_pin_latencies {
  unset_clock_latency [get_pins $pattern]
}
set ::clock_tree_built 1
if {[llength [info procs trunk_balance]]} {
  trunk_balance
}
set tree_mean [mean_clock_arrival $clock_name]
puts [format "cts: %s tree mean %.1f ps" $clock_name $tree_mean]

# ROOT DELAY
set delay_stages_max 40
# Each stage goes in front of the last, so the chain grows back toward the port and all of it
# stands beside the pin.
if {$root_delay_pin ne ""} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[[ord::get_db_block] findBTerm $root_delay_port] getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set root_delay_location [list \
    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($scale)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($scale)}]]
  set reference [lindex [all_registers -clock $clock_name -clock_pins] 0]
  set start [pin_arrival $reference]
  set load $root_delay_pin
  set stage_delay 0
  set stages 0
  while {$tree_mean + [pin_arrival $reference] - $start + $stage_delay / 2 < $root_delay_target} {
    if {$stages >= $delay_stages_max} {
      error "cts: root delay still short of $root_delay_target ps after $stages stages"
    }
    set before [pin_arrival $reference]
    set buffer [buffer_before $load $root_delay_buffer $root_delay_location root_delay_[incr stages]]
    set load [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    set stage_delay [expr {[pin_arrival $reference] - $before}]
  }
  puts [format "cts: root delay of %d stages, %.1f ps" $stages [expr {[pin_arrival $reference] - $start}]]
}

# LATE GROUPS
set delay_stages_max 40
# One branch for each leaf net that holds part of a group, grown from the sinks back toward the
# leaf until the mean of its pins reaches the schedule.
set schedule_mean [mean_clock_arrival $clock_name]
foreach {pattern offset} $late_groups {
  set target [expr {$schedule_mean + $offset}]
  set branch 0
  dict for {net pins} [pins_by_net $pattern] {
    incr branch
    set anchor [[[[ord::get_db_block] findITerm [lindex $pins 0]] getInst] getLocation]
    set location [lmap coordinate $anchor {expr {double($coordinate) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
    set buffer [insert_buffer -buffer_cell $late_buffer -load_pins [get_pins $pins] -location $location \
      -buffer_name late_${branch}_1 -net_name late_${branch}_net]
    lappend delay_buffers $buffer
    set stages 1
    set stage_delay 0
    while {[mean_arrival $pins] + $stage_delay / 2 < $target} {
      if {$stages >= $delay_stages_max} {
        error "cts: late branch $branch still short of $target ps after $stages stages"
      }
      set before [mean_arrival $pins]
      set load [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
      set buffer [buffer_before $load $late_buffer $location late_${branch}_[incr stages]]
      set stage_delay [expr {[mean_arrival $pins] - $before}]
    }
    puts [format "cts: late branch %d on %s, %d pins, %d stages, mean %.1f ps" $branch $net \
      [llength $pins] $stages [mean_arrival $pins]]
  }
}

# EARLY GROUPS
# Each member is fed from higher up the tree, one buffer level at a time, until it arrives no
# later than its schedule, and is then padded back toward it. A member behind a clock gate is
# moved by the gate's clock pin.
proc tree_driver {pin} {
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc climb_one_level {hook} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $hook]
  set net [$iterm getNet]
  set buffer [tree_driver $hook]
  if {$buffer eq "" || ![string match "BUF*" [[$buffer getMaster] getName]]} {
    return 0
  }
  # A level's own trunk is not climbed: a member there would load it with a far wire.
  foreach pattern $::climb_stops {
    if {[string match $pattern [$buffer getName]]} {
      return 0
    }
  }
  set parent ""
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      set parent [$pin getNet]
    }
  }
  $iterm disconnect
  $iterm connect $parent
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  return 1
}

if {![info exists early_aim]} {
  set early_aim 0
}
if {![info exists early_buffers]} {
  set early_buffers [list $late_buffer]
}
foreach {pattern offset} $early_groups {
  set target [expr {$schedule_mean + $offset + $early_aim}]
  set member 0
  foreach pin [get_pins $pattern] {
    incr member
    set pin [get_full_name $pin]
    set hook $pin
    set driver [tree_driver $pin]
    while {$driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]} {
      set driver [tree_driver [$driver getName]/A]
    }
    if {$driver ne "" && [string match "ICG*" [[$driver getMaster] getName]]} {
      set hook [$driver getName]/CLK
    }
    set levels 0
    while {[pin_arrival $pin] > $target} {
      set driver [tree_driver $hook]
      puts [format "cts: early member %s at %.1f ps, fed by %s (%s)" $pin [pin_arrival $pin] \
        [$driver getName] [[$driver getMaster] getName]]
      # A net higher up can lie so far off that its wire makes the member later; it then goes
      # back down, unless its old net had no other load and is gone.
      set before [pin_arrival $pin]
      set old_net [[[ord::get_db_block] findITerm $hook] getNet]
      set shared [expr {[llength [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 0]] > 1}]
      if {![climb_one_level $hook]} {
        break
      }
      if {$shared && [pin_arrival $pin] > $before} {
        set iterm [[ord::get_db_block] findITerm $hook]
        $iterm disconnect
        $iterm connect $old_net
        estimate_parasitics -placement
        break
      }
      incr levels
    }
    set anchor [[[[ord::get_db_block] findITerm $hook] getInst] getLocation]
    set location [lmap coordinate $anchor {expr {double($coordinate) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
    # Each stage is the cell of the list that brings the member nearest to its schedule, and
    # stays only if it brings it nearer, since one stage of a single cell can step further than
    # the schedule's tolerance.
    set stages 0
    set load $hook
    while {[pin_arrival $pin] < $target} {
      if {$stages >= $delay_stages_max} {
        error "cts: early member $pin still short of $target ps after $stages stages"
      }
      set best ""
      set best_miss [expr {abs([pin_arrival $pin] - $target)}]
      foreach cell $early_buffers {
        set buffer [buffer_before $load $cell $location early_${member}_trial]
        set miss [expr {abs([pin_arrival $pin] - $target)}]
        remove_buffers $buffer
        set ::delay_buffers [lrange $::delay_buffers 0 end-1]
        if {$miss < $best_miss} {
          set best $cell
          set best_miss $miss
        }
      }
      if {$best eq ""} {
        break
      }
      set buffer [buffer_before $load $best $location early_${member}_[incr stages]]
      set load [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    puts [format "cts: early member %s up %d levels, %d stages, %.1f ps against %.1f ps" $pin $levels $stages \
      [pin_arrival $pin] $target]
  }
}

# BALANCED NETS
# A port net that reaches clock pins of several blocks but is no clock in this mode (scan_clk at
# the top) gets a tree of equal depth to the blocks: its old buffers go, a buffer stands by the
# port, a root buffer below the centre of the blocks' pins, and each group of pins is split in
# two by position, with a buffer below the centre of each half, down to single pins. The buffers
# stand in the band of rows along the south edge, because over a block they would be moved off
# it by uneven distances. Its other loads get a branch of their own from the port buffer. Every
# arm longer than the span gets repeaters at equal steps along its path, down and then across,
# and the tree's nets are kept from repair: repair had buffered the branches by their slew and
# length, one more here than there, and spread the lanes' scan_clk pins over 128 ps
# (runs/top_clock_tree.rst).
proc centre {pins} {
  set x 0.0
  set y 0.0
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Puts repeaters in front of a load pin on the way from a parent's place to the load's, first
# along y from the parent, then along x, and returns the pin that the parent now drives.
proc arm_repeaters {load from to name} {
  lassign $from px py
  lassign $to cx cy
  set vertical [expr {abs($cy - $py)}]
  set length [expr {$vertical + abs($cx - $px)}]
  set steps [expr {int(ceil($length / $::balanced_span)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * (1.0 - double($step) / ($steps + 1))}]
    if {$along <= $vertical} {
      set location [list $px [expr {$py + ($cy - $py) * $along / $vertical}]]
    } else {
      set location [list [expr {$px + ($cx - $px) * ($along - $vertical) / ($length - $vertical)}] $cy]
    }
    set repeater [insert_buffer -buffer_cell $::balanced_buffer -load_pins [get_pins $load] -location $location \
      -buffer_name ${name}_$step -net_name ${name}_${step}_net]
    lappend ::delay_buffers $repeater
    lappend ::balanced_cells [get_full_name $repeater]
    set load [get_full_name $repeater]/A
  }
  return $load
}

proc add_balanced {pins location name} {
  set buffer [insert_buffer -buffer_cell $::balanced_buffer -load_pins [get_pins $pins] -location $location \
    -buffer_name $name -net_name ${name}_net]
  lappend ::delay_buffers $buffer
  lappend ::balanced_cells [get_full_name $buffer]
  return [get_full_name $buffer]
}

proc split_group {pins name location} {
  if {[llength $pins] <= 1} {
    return
  }
  set keyed [lsort -real -index 0 [lmap pin $pins {list [lindex [centre [list $pin]] 0] $pin}]]
  set half [expr {[llength $keyed] / 2}]
  set index 0
  foreach part [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] {
    set members [lmap item $part {lindex $item 1}]
    set place [list [lindex [centre $members] 0] $::balanced_row]
    set buffer [add_balanced $members $place ${name}_$index]
    arm_repeaters $buffer/A $location $place ${name}_${index}_arm
    split_group $members ${name}_$index $place
    incr index
  }
}

set balanced_span 100
set balanced_cells {}
foreach port $balanced_ports {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set old {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach each $frontier {
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
          lappend old [$inst getName]
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  set net [[$block findBTerm $port] getNet]
  set blocks {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend blocks $pin
      } else {
        lappend others $pin
      }
    }
  }
  set box [[$block findBTerm $port] getBBox]
  set scale [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port_location [list [expr {max([$box xMin], [$core xMin]) / double($scale)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($scale)}]]
  set ::balanced_row [expr {[$core yMin] / double($scale) + 1.0}]
  set root_location [list [lindex [centre $blocks] 0] $::balanced_row]
  add_balanced [concat $blocks $others] $port_location ${port}_port
  set root [add_balanced $blocks $root_location ${port}_root]
  arm_repeaters $root/A $port_location $root_location ${port}_root_arm
  split_group $blocks ${port}_tree $root_location
  if {[llength $others]} {
    set others_location [centre $others]
    set branch [add_balanced $others $others_location ${port}_others]
    arm_repeaters $branch/A $port_location $others_location ${port}_others_arm
  }
  estimate_parasitics -placement
  puts "cts: $port balanced to [llength $blocks] blocks, [llength $others] other loads on a branch of their own, [llength $old] old buffers removed"
}

# The delay stages are kept out of repair, which would take them for slow buffers.
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
if {[llength [info procs trunk_protect]]} {
  trunk_protect
}
foreach cell $balanced_cells {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}
foreach port $balanced_ports {
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}

# CONSTRAINTS AFTER THE TREE
read_constraints $sdc_file
estimate_parasitics -placement

# REPAIR
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
check_constrained
report_cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach clock [all_clocks] {
  puts [format "cts: %s mean arrival %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
set scheduled [lmap pin [get_pins [dict keys [concat $late_groups $early_groups]]] {get_full_name $pin}]
set arrivals {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_full_name $pin] ni $scheduled} {
    lappend arrivals [pin_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "cts: %s sinks off the schedule %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock_name \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach {pattern offset} [concat $late_groups $early_groups] {
  set pins [get_pins $pattern]
  puts [format "cts: %s mean arrival %.1f ps, scheduled %+g ps" $pattern [mean_arrival $pins] $offset]
  report_checks -path_delay min -to [get_cells -of_objects $pins] -format full_clock_expanded
  report_checks -path_delay max -to [get_cells -of_objects $pins] -format full_clock_expanded
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
save_stage cts
