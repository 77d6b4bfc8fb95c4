# The scan twin of a flop master, or nothing for cells that have none.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_unscanned {inst} {
  foreach pattern $::scan_unscanned {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Replaces every flop that has a scan twin, keeping its name and nets, and ties SE to scan_en.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [is_unscanned $inst]} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# The clock root, the first instance matching one of the given patterns, that drives a
# register's clock pin through buffers, inverters and clock gates; empty if none does.
proc clock_root {inst roots} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    foreach root $roots {
      if {[string match $root [$gate getName]]} {
        return $root
      }
    }
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers whose D input the given ports drive, directly or through buffers.
proc fed_by_ports {pattern} {
  set fed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
          lappend fed [$inst getName]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $fed
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the tie, buffer or inverter that drives it and, in
# turn, whatever fed only that cell.
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unread $input
  }
}

# Moves a cell onto the row nearest a pin, a few sites in from the row's end on the pin's
# side, and fixes it there.
proc anchor_next_to {inst bterm} {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) + min(abs([$box xMin] - $pin_x), abs([$box xMax] - $pin_x))}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [expr {$site * int(ceil(double([[$inst getMaster] getWidth]) / $site))}]
  set step [expr {abs([$box xMin] - $pin_x) < abs([$box xMax] - $pin_x) ? $site : -$site}]
  set x [expr {$step > 0 ? [$box xMin] + 20 * $site : [$box xMax] - 20 * $site - $width}]
  set fixed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isFixed] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend fixed [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span left right
      if {$left < $x + $width && $right > $x} {
        set x [expr {$step > 0 ? $right : $left - $width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# Orders registers in columns, down one column and up the next, west to east or east to west.
proc serpentine {insts column toward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$toward eq "east" ? int($x / $column) : -int($x / $column)}]
    set height [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $height $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitches the chains by location. The scan flops fall into groups, each given by its clock
# root and either every register left or those that certain ports feed, in the order of the
# chain. Each group is cut into horizontal bands, one for each chain, and chain k runs through
# band k of every group, toward the east or the west edge, with a lockup latch wherever it
# passes to another clock root. A chain starts at scan_in[k], or at scan_out[k] of the head
# instance where partitions come first. With anchor set, the last flop of each chain is moved
# next to its scan_out pin and fixed.
proc stitch_scan_chains {chains groups head toward anchor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set column [expr {3 * [$block getDbUnitsPerMicron]}]
  set roots [lsort -unique [lmap group $groups {lindex $group 0}]]
  set members [lrepeat [llength $groups] {}]
  set selected {}
  foreach group $groups {
    set select [lindex $group 1]
    lappend selected [expr {[string match fed:* $select] ? [fed_by_ports [string range $select 4 end]] : "*"}]
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root $inst $roots]
    if {$root eq ""} {
      error "scan: [$inst getName] is clocked from none of $roots"
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set names [lindex $selected $index]
      if {[lindex $groups $index 0] eq $root && ($names eq "*" || [$inst getName] in $names)} {
        lset members $index [concat [lindex $members $index] [list $inst]]
        break
      }
    }
  }

  set bands {}
  foreach group_members $members {
    set keyed {}
    foreach inst $group_members {
      lappend keyed [list [lindex [$inst getLocation] 1] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set group_bands {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * [llength $sorted] / $chains}]
      set last [expr {($chain + 1) * [llength $sorted] / $chains - 1}]
      lappend group_bands [lrange $sorted $first $last]
    }
    lappend bands $group_bands
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$head eq ""} {
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      set iterm [[$block findInst $head] findITerm "scan_out\[$chain\]"]
      set previous [$iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_head_$chain]
        $iterm connect $previous
      }
    }
    set last ""
    set last_root ""
    set length 0
    set lockups 0
    foreach group_bands $bands group $groups {
      set segment [serpentine [lindex $group_bands $chain] $column $toward]
      if {![llength $segment]} {
        continue
      }
      if {$last ne "" && [lindex $group 0] ne $last_root} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_[incr lockups]]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block [$latch getName]_q]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
      }
      set last_root [lindex $group 0]
      foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst scan_${chain}_[incr length]]
        set last $inst
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    # At the top that net still carries lane 7's output to the top's segment, and under the
    # port's name the netlist would write it as the port, driven twice.
    if {[$tied getName] eq [$port getName]} {
      $tied rename scan_head_$chain
    }
    remove_unread $tied
    if {$anchor} {
      anchor_next_to $last $port
    }
    puts "scan: chain $chain has $length flops"
  }
}
