# CORE_CLK TRUNK
# The tree builder, left to the whole die, gave core_clk a path depth of 12 to 15 and a mean of
# 440 ps at the tree stage (runs/top_clock_tree.rst): it wandered round the mux, drew branches
# across the lanes to the hold-off synchronizers' first stages, and padded every branch to the
# read gate's subtree, which spanned 490 um. Here the trunk is drawn as a binary tree of equal
# arms over the eight lane columns, along the band above the SRAMs, and the builder makes only
# the leaf trees under its taps. The read gate is copied for each pair level of the read mux,
# and each copy hangs on the trunk like a column's tap. Once the leaf trees stand, each tap is
# padded to the latest one.
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_span 100
set tap_tolerance 8

proc inst_location {inst} {
  lassign [[$::block findInst $inst] getLocation] x y
  list [expr {$x / $::scale}] [expr {$y / $::scale}]
}

proc output_net {inst} {
  foreach iterm [[$::block findInst $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "trunk: $inst has no output net"
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [inst_location [file dirname $pin]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# GEOMETRY
# Columns are the lanes' x spans; the spine runs through the middle of the north band.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddc_lane"} {
    regexp {u_lane(\d+)} [$inst getName] -> index
    dict set columns $index [list [expr {[lindex [$inst getLocation] 0] / $scale}] \
      [expr {([lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]) / $scale}]]
  }
}
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram_top [expr {max($sram_top, ([lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight]) / $scale)}]
  }
}
set core_top [expr {[[$block getCoreArea] yMax] / $scale}]

# ROOT
# The mux's cells stand under the core_clk pin, and one strong buffer drives the trunk from it.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $scale}]
set mux_y [expr {$core_top - 1.08}]
foreach cell {u_core_clk_mux/u_select_inv u_core_clk_mux/u_gate0 u_core_clk_mux/u_gate1 u_core_clk_mux/u_out} offset {-3 -1.5 1.5 0} {
  place_inst -name $cell -location [list [expr {$pin_x + $offset}] $mux_y] -status PLACED
}
# The mux's first stage is a single-drive NAND; in its strongest, fastest form it takes the edge
# from the pin about a third sooner.
replace_cell u_core_clk_mux/u_gate0 NAND2x2_ASAP7_75t_SL

# GATES
# The builder sizes only the gates inside the trees it builds, so the gates that the trunk
# drives are sized here, as the builder sized them without a trunk: a single-drive gate on an
# SRAM's 25 fF clock pin gave 388 ps of slew.
foreach inst [$block getInsts] {
  if {[string match "*/u_sram_gate*/u_icg" [$inst getName]]} {
    replace_cell [$inst getName] ICGx8DC_ASAP7_75t_SL
  }
}
replace_cell u_read_mux/u_read_gate/u_icg ICGx4_ASAP7_75t_SL
replace_cell u_bb_stream/u_fifo_gate/u_icg ICGx4_ASAP7_75t_SL
set root_net [output_net u_core_clk_mux/u_out]

# The hold-off's catch flop and first synchronizer stage stand beside the second stage, not out
# at the lane_rst_n pin, where they would draw a branch of the trunk across the lane.
foreach stage [get_cells -hierarchical u_receiver*/u_hold_sync/u_stage2] {
  set name [get_full_name $stage]
  set receiver [file dirname [file dirname $name]]
  foreach cell [list $receiver/u_hold_catch [file dirname $name]/u_stage1] {
    place_inst -name $cell -location [inst_location $name] -status PLACED
  }
}

# GROUPS
proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}
proc anchor {pins} {
  list [median [lmap pin $pins {lindex [inst_location [file dirname $pin]] 0}]] \
    [median [lmap pin $pins {lindex [inst_location [file dirname $pin]] 1}]]
}
proc nearest {pin anchors} {
  lassign [inst_location [file dirname $pin]] x y
  set best ""
  set distance inf
  dict for {name point} $anchors {
    set here [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$here < $distance} {
      set distance $here
      set best $name
    }
  }
  return $best
}

# Each receiver's registers mark its column, and the jitter buffer, read scheduler and register
# block mark the centre. Every register joins the group whose mark is nearest, since a few of a
# receiver's registers stand at the centre and a few lockup latches out at the scan ports. The
# SRAMs' gates stand at the SRAMs' clock pins by the spine, and hang on it further down.
set pins [load_pins $root_net]
set anchors [dict create centre [anchor [lsearch -all -inline -regexp $pins {^u_(jitter_buffer|read_scheduler|top_registers)/}]]]
for {set index 0} {$index < [dict size $columns]} {incr index} {
  dict set anchors column$index [anchor [lsearch -all -inline -glob $pins u_receiver$index/*]]
}
set groups {}
set sram_gates {}
foreach pin $pins {
  if {$pin in {u_read_mux/u_read_gate/u_icg/CLK u_bb_stream/u_fifo_gate/u_icg/CLK}} {
    continue
  } elseif {[regexp {^u_jitter_buffer/u_sram_gate(\d+)/} $pin -> index]} {
    lappend sram_gates $pin
  } else {
    dict lappend groups [nearest $pin $anchors] $pin
  }
}
set centre_pins [dict get $groups centre]
dict unset groups centre

# The spine runs along the band above the SRAMs, past their clock pins at the SRAMs' north ends,
# and arms drop from it to the receivers and read registers over the lanes' north edges.
set spine_y [expr {($sram_top + $core_top) / 2}]

# The read path's registers behind its gate are grouped in the same way, with marks at the
# registers of each pair level, which stand between their two columns, and at the output
# register by the centre. The centre's group keeps the first gate by the root.
set read_net [output_net u_read_mux/u_read_gate/u_icg]
set read_pins [load_pins $read_net]
set read_anchors [dict create read_centre [anchor [lsearch -all -inline -glob $read_pins u_read_mux/bb_data*]]]
foreach pin $read_pins {
  if {[regexp {pair_level\\?\[(\d+)\\?\]} $pin -> pair]} {
    dict lappend pair_pins $pair $pin
  }
}
dict for {pair members} $pair_pins {
  dict set read_anchors read_pair$pair [anchor $members]
}
set read_groups {}
foreach pin $read_pins {
  dict lappend read_groups [nearest $pin $read_anchors] $pin
}

# TAPS
# A tap buffer stands at the centre of its group's registers. A column's tap stands halfway up
# to the spine, which saves the drop's repeater, while its leaf tree spreads the same.
set taps {}
proc make_tap {name pins} {
  set xs [lmap pin $pins {lindex [inst_location [file dirname $pin]] 0}]
  set ys [lmap pin $pins {lindex [inst_location [file dirname $pin]] 1}]
  puts [format "trunk: group %s, %d pins, x %.1f to %.1f, y %.1f to %.1f um" $name [llength $pins] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  lassign [centroid $pins] tap_x tap_y
  if {[string match column* $name]} {
    set tap_y [expr {($tap_y + $::spine_y) / 2}]
  }
  set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins [get_pins $pins] -location [list $tap_x $tap_y] \
    -buffer_name trunk_$name -net_name trunk_${name}_net]
  dict set ::taps $name [list [get_full_name $buffer] $pins]
  return [get_full_name $buffer]
}

# ARMS
# Taps are joined in pairs by position, each pair by a node on the spine midway over them, up to
# one node over the whole row. Arms longer than the span get repeaters at equal steps, counted
# from the tap end, so that arms of one level stay alike.
set trunk_cells {}
set pair_nodes {}
proc clock_input {inst} {
  expr {[string match "ICG*" [[[$::block findInst $inst] getMaster] getName]] ? "$inst/CLK" : "$inst/A"}
}

proc join_arm {child parent_location name} {
  lassign [inst_location $child] cx cy
  lassign $parent_location px py
  set length [expr {abs($px - $cx) + abs($py - $cy)}]
  set steps [expr {int(ceil($length / $::trunk_span)) - 1}]
  set load [clock_input $child]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / ($steps + 1)}]
    set location [list [expr {$cx + ($px - $cx) * $share}] [expr {$cy + ($py - $cy) * $share}]]
    set repeater [insert_buffer -buffer_cell $::trunk_buffer -load_pins [get_pins $load] -location $location \
      -buffer_name ${name}_$step -net_name ${name}_${step}_net]
    lappend ::trunk_cells [get_full_name $repeater]
    set load [get_full_name $repeater]/A
  }
  return $load
}

proc build_arms {name buffers} {
  if {[llength $buffers] == 1} {
    return [lindex $buffers 0]
  }
  set sorted [lsort -real -index 1 [lmap buffer $buffers {list $buffer [lindex [inst_location $buffer] 0]}]]
  set half [expr {[llength $sorted] / 2}]
  set children {}
  set index 0
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    lappend children [build_arms ${name}_$index [lmap item $part {lindex $item 0}]]
    incr index
  }
  set xs [lmap child $children {lindex [inst_location $child] 0}]
  set location [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $::spine_y]
  set loads [lmap child $children {join_arm $child $location ${name}_[incr index]_arm}]
  set node [insert_buffer -buffer_cell $::trunk_buffer -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_cells [get_full_name $node]
  if {[llength $buffers] == 2} {
    lappend ::pair_nodes [get_full_name $node]
  }
  return [get_full_name $node]
}

set column_taps {}
dict for {name pins} $groups {
  lappend column_taps [make_tap $name $pins]
}
make_tap centre $centre_pins
set column_top [build_arms trunk_columns $column_taps]

# READ GATES
# The read path's gate is copied for each pair level, with the same enable and test enable. Each
# copy stands among its registers and hangs by an arm of its own on the spine's lowest node over
# them, so that its registers come in with the receivers' and not a gate's delay later. The
# first gate keeps the output register by the centre.
proc nearest_node {location {nodes ""}} {
  lassign $location px py
  if {$nodes eq ""} {
    set nodes $::pair_nodes
  }
  lindex [lsort -real -index 1 [lmap node $nodes {
    lassign [inst_location $node] x y
    list $node [expr {abs($x - $px) + abs($y - $py)}]
  }]] 0 0
}
set read_gate [$block findInst u_read_mux/u_read_gate/u_icg]
dict for {name pins} $read_groups {
  if {$name eq "read_centre"} {
    make_tap read_centre $pins
    continue
  }
  set copy [odb::dbInst_create $block [$read_gate getMaster] u_read_mux/u_read_gate/u_icg_$name]
  set gated [odb::dbNet_create $block u_read_mux/${name}_gclk]
  foreach iterm [$read_gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "GCLK"} {
      [$copy findITerm GCLK] connect $gated
    } elseif {[$iterm getNet] ne "NULL" && $pin ne "CLK"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $gated
  }
  set location [centroid $pins]
  $copy setLocation [expr {round([lindex $location 0] * $scale)}] [expr {round([lindex $location 1] * $scale)}]
  $copy setPlacementStatus PLACED
  set node [nearest_node $location]
  [$copy findITerm CLK] connect [output_net $node]
  join_arm [$copy getName] [inst_location $node] trunk_${name}_arm
  dict set taps $name [list [$copy getName] $pins]
}

# SRAM GATES
# Each SRAM's gate hangs by an arm of its own, with a buffer beside it, on the spine's lowest
# node nearest to it, well ahead of the column's tap, since the SRAM pins are scheduled 80 ps
# before the registers.
foreach pin $sram_gates {
  set gate [file dirname $pin]
  set node [nearest_node [inst_location $gate]]
  set iterm [$block findITerm $pin]
  $iterm disconnect
  $iterm connect [output_net $node]
  set name trunk_[file tail [file dirname $gate]]
  set driver [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pin] -location [inst_location $gate] \
    -buffer_name $name -net_name ${name}_net]
  lappend trunk_cells [get_full_name $driver]
  join_arm [get_full_name $driver] [inst_location $node] ${name}_arm
}
set climb_stops {trunk_* */trunk_*}

# ROOT
# The first read gate and the FIFO gate stand by the root and by the FIFO's registers.
place_inst -name u_read_mux/u_read_gate/u_icg -location [list [expr {$pin_x - 6}] [expr {$mux_y - 2.16}]] -status PLACED
place_inst -name u_bb_stream/u_fifo_gate/u_icg -location [centroid [load_pins [output_net u_bb_stream/u_fifo_gate/u_icg]]] \
  -status PLACED
dict set taps fifo [list u_bb_stream/u_fifo_gate/u_icg {}]
set root [insert_buffer -buffer_cell $trunk_buffer -net $root_net -location [list $pin_x [expr {$mux_y - 2.16}]] \
  -buffer_name trunk_root -net_name trunk_root_net]
lappend trunk_cells [get_full_name $root]
join_arm $column_top [inst_location [get_full_name $root]] trunk_columns_root_arm
join_arm [lindex [dict get $taps centre] 0] [inst_location [get_full_name $root]] trunk_centre_root_arm
join_arm [lindex [dict get $taps read_centre] 0] [inst_location u_read_mux/u_read_gate/u_icg] trunk_read_centre_arm
detailed_placement

# RULE
# Trunk nets are wide and spaced, so that their wire resistance and coupling stay low.
create_ndr -name trunk_rule -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach cell $trunk_cells {
  assign_ndr -ndr trunk_rule -net [[output_net $cell] getName]
}

# Called once the tree and its schedule stand. Trunk cells and the nets up to the taps are kept
# from later repairs, which took the long arms for signal nets and strung single-drive buffers
# along them.
proc trunk_protect {} {
  foreach cell $::trunk_cells {
    set_dont_touch [get_cells $cell]
    set_dont_touch [get_nets [[output_net $cell] getName]]
  }
  dict for {name entry} $::taps {
    set_dont_touch [get_nets [[[$::block findITerm [clock_input [lindex $entry 0]]] getNet] getName]]
  }
}

# LEAF NETS
# The builder makes trees on the taps' nets and the FIFO gate's net, and on the other clocks from
# their ports, as it would without a trunk.
set tree_nets [lmap tap [dict keys $taps] {[output_net [lindex [dict get $taps $tap] 0]] getName}]
foreach port {lane_clk_0 lane_clk_1 lane_clk_2 lane_clk_3 lane_clk_4 lane_clk_5 lane_clk_6 lane_clk_7 ring_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
lappend tree_nets [[output_net u_ring_clk_mux/u_out] getName]
puts "trunk: [llength $trunk_cells] cells, [dict size $taps] taps, spine at y = [format %.2f $spine_y] um"

# TAP BALANCE
# Called once the leaf trees stand. Every tap whose registers come in early gets delay stages in
# front of it until its mean is within the tolerance of the latest tap's.
proc trunk_balance {} {
  set means {}
  dict for {name entry} $::taps {
    lassign $entry buffer pins
    set sinks [tap_sinks $buffer]
    dict set means $name [mean_arrival $sinks]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name entry} $::taps {
    lassign $entry buffer pins
    set sinks [tap_sinks $buffer]
    set load [clock_input $buffer]
    set stages 0
    set stage_delay 0
    while {[mean_arrival $sinks] + $stage_delay / 2 < $latest - $::tap_tolerance} {
      set before [mean_arrival $sinks]
      set pad [buffer_before $load $::late_buffer [inst_location $buffer] ${name}_pad_[incr stages]]
      set load [get_full_name $pad]/A
      set stage_delay [expr {[mean_arrival $sinks] - $before}]
    }
    puts [format "trunk: tap %s from %.1f ps, %d stages, %.1f ps against %.1f ps" $name [dict get $means $name] \
      $stages [mean_arrival $sinks] $latest]
  }
}

# Register clock pins under a tap, through the leaf tree's buffers and gates.
proc tap_sinks {buffer} {
  set sinks {}
  set frontier [list [output_net $buffer]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "BUF*" $master] || [string match "ICG*" $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}
