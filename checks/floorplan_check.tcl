set design $::env(DESIGN)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$design/setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set extra_lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : $macro_lefs}]
foreach view $extra_lefs {
  read_lef $view
}
read_def $::env(DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {rule text} {
  puts "floorplan_check: FAIL $rule: $text"
  incr ::failures
}

proc um {value} {
  format %.2f [expr {$value / $::scale}]
}

# TARGETS
set targets {
  ddc_lane     {utilization 58 supply_layer M6 chains_end east}
  fribourg_ddc {utilization 52 supply_layer M9 chains_end west}
}
set target [dict get $targets $design]
set limits [open $root/signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits

# UTILIZATION
# Standard cells, taps, SRAMs and partitions over the core, as the specification counts it.
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / (double([$core dx]) * [$core dy])}]
set goal [dict get $target utilization]
if {abs($utilization - $goal) > 3} {
  fail utilization [format "%.1f%% of the core, target %d%% within 3 points" $utilization $goal]
}

# KEEP-OUTS
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "ddc_lane"} {
    lappend lanes [list [$box xMin] $inst]
  } elseif {$master eq "fakeram_256x128"} {
    lappend srams $inst
  } elseif {[$inst isPlaced] && ([$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
                                 [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax])} {
    fail keepout "[$inst getName] lies outside the core"
  }
  if {![$inst isPlaced]} {
    fail placed "[$inst getName] is not placed"
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]

# Macros keep a halo free of standard cells, and the channels between lanes hold none.
set halo [expr {round(1.0 * $scale)}]
set keepouts {}
foreach macro [concat $lanes $srams] {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$macro getName]"]
}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  set channel [expr {[$east xMin] - [$west xMax]}]
  if {$channel > round(12 * $scale)} {
    fail channel "[um $channel] um between lanes [expr {$index - 1}] and $index, at most 12 um"
  }
  lappend keepouts [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
                         [$east xMin] [expr {min([$west yMax], [$east yMax])}] "channel before lane $index"]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail keepout "[$inst getName] stands in the $name"
    }
  }
}

# MACROS
# Lanes in index order from west to east on one row along the south edge; each SRAM upright
# with its pin edge to the west, inside its lane's column and above it.
foreach lane $lanes expected [lsort -dictionary [lmap lane $lanes {$lane getName}]] {
  if {[$lane getName] ne $expected} {
    fail macros "[$lane getName] stands where $expected belongs, west to east"
  }
  if {[$lane getOrient] ne "R0"} {
    fail macros "[$lane getName] is turned [$lane getOrient]"
  }
  if {[[$lane getBBox] yMin] != [[[lindex $lanes 0] getBBox] yMin] ||
      [[$lane getBBox] yMin] - [$core yMin] > round(10 * $scale)} {
    fail macros "[$lane getName] is off the row of lanes along the south edge"
  }
}
foreach sram $srams {
  if {![regexp {u_sram(\d+)} [$sram getName] -> index] || $index >= [llength $lanes]} {
    fail macros "[$sram getName] belongs to no lane"
    continue
  }
  set lane [[lindex $lanes $index] getBBox]
  set box [$sram getBBox]
  if {[$sram getOrient] ne "R0"} {
    fail macros "[$sram getName] is turned [$sram getOrient], so its pins do not face west"
  }
  if {[$box xMin] < [$lane xMin] || [$box xMax] > [$lane xMax] + round(12 * $scale) || [$box yMin] < [$lane yMax]} {
    fail macros "[$sram getName] is not above lane $index"
  }
}

# PINS
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set gaps [list [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north \
                 [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set sides {
  ddc_lane {
    south {lane_clk lane_rst_n lane_data*}
    north {word_*}
    west  {ring_clk ring_rst_n ring_in* scan_clk scan_en test_mode scan_in*}
    east  {ring_out* scan_out*}
  }
  fribourg_ddc {
    south {lane_clk_* lane_rst_n_* lane_data_*}
    north {bb_* core_clk core_rst_n}
    west  {ring_* scan_* test_mode}
  }
}
set width [$die dx]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
          fail pins "supply pin $name on [[$box getTechLayer] getName], not [dict get $target supply_layer]"
        }
      }
    }
    continue
  }
  set wanted ""
  dict for {side patterns} [dict get $sides $design] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set edge [edge_of $bterm]
  if {$wanted eq ""} {
    fail pins "$name has no side in the floorplan"
  } elseif {$edge ne $wanted} {
    fail pins "$name is on the $edge edge, not the $wanted"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[string range [[$box getTechLayer] getName] 1 end] > [string range $top_layer 1 end]} {
        fail layers "$name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }

  # Each carrier's bits over its own quarter, ring and scan outputs level with their inputs.
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  if {[regexp {^word_data\[(\d+)\]$} $name -> bit]} {
    set quarter [expr {$bit / 32}]
    if {$x < $quarter * $width / 4 || $x > ($quarter + 1) * $width / 4} {
      fail pins "$name at [um $x] um is outside the quarter of carrier $quarter"
    }
  }
  if {$design eq "ddc_lane" && [regexp {^(ring|scan)_out(\[\d+\])$} $name -> kind bit]} {
    set input [$block findBTerm ${kind}_in$bit]
    if {$input eq "NULL" || [[$input getBBox] yMin] != [[$bterm getBBox] yMin]} {
      fail pins "$name is not level with ${kind}_in$bit"
    }
  }
  if {[regexp {^lane_(?:clk|rst_n|data)_(\d+)} $name -> index] && $index < [llength $lanes]} {
    set lane [[lindex $lanes $index] getBBox]
    if {$x < [$lane xMin] || $x > [$lane xMax]} {
      fail pins "$name is not under lane $index"
    }
  }
  if {$design eq "fribourg_ddc" && [string match {[bc][bo]*} $name] && $wanted eq "north" &&
      abs($x - $width / 2) > $width / 6} {
    fail pins "$name at [um $x] um is outside the middle third of the north edge"
  }
}

# ROUTING LAYERS
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $layers -] 1]
  if {$kind eq "signal" && $highest ne $top_layer} {
    fail layers "the flow routes signals up to $highest, the specification's top layer is $top_layer"
  }
  if {[string range $highest 1 end] > [string range $top_layer 1 end]} {
    fail layers "the flow routes $kind nets up to $highest, above $top_layer"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI pins, lockup latches and, at the top,
# the lanes' own chains of the same index, and ends on a rising-edge flop.
proc output_of {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net and those that buffers and inverters repeat it on.
proc buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [output_of $inst]
        if {$out ne "NULL" && $out ni $found} {
          lappend found $out
        }
      }
    }
  }
  return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail chains "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set path {}
  set flops 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail chains "chain $chain is open after [llength $path] elements"
      break
    }
    set next ""
    set nets [buffered $net]
    foreach reached $nets {
      foreach iterm [$reached getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master]) ||
            ([string match "scan_in*" $pin] && [[$inst getMaster] isBlock])} {
          set next $iterm
        }
      }
    }
    if {$next eq ""} {
      set ends {}
      foreach reached $nets {
        lappend ends {*}[lmap bterm [$reached getBTerms] {$bterm getName}]
      }
      if {"scan_out\[$chain\]" ni $ends} {
        fail chains "chain $chain stops at net [$net getName] without reaching scan_out\[$chain\]"
      } elseif {$last eq "" || ![string match SDFH* [[$last getMaster] getName]]} {
        fail chains "chain $chain reaches scan_out\[$chain\] from [expr {$last eq "" ? "the input" : [$last getName]}], not from a rising-edge flop"
      }
      break
    }
    set inst [$next getInst]
    if {$inst in $path} {
      fail chains "chain $chain loops at [$inst getName]"
      break
    }
    lappend path $inst
    set last $inst
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]] getNet]
    } else {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        dict set on_chain [$inst getName] $chain
      }
      set net [output_of $inst]
    }
  }
  lappend lengths $flops

  if {$last ne ""} {
    set box [$last getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    if {[dict get $target chains_end] eq "east" && $x < 2 * $width / 3} {
      fail chains "chain $chain ends at [um $x] um, not in the east third"
    }
    if {[dict get $target chains_end] eq "west" && $x > $width / 10} {
      fail chains "chain $chain ends at [um $x] um, not next to the west pins"
    }
  }
  set macros {}
  foreach inst $path {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  if {$macros ne [lmap lane $lanes {$lane getName}]} {
    fail chains "chain $chain passes the lanes as {$macros}, not west to east"
  }
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail chains "[$inst getName] is on no chain"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] >
    max(1, 0.02 * [tcl::mathop::+ {*}$lengths] / [llength $lengths])} {
  fail chains "chain lengths {$lengths} differ by over 2%"
}

# VERDICT
puts [format "floorplan_check: %s utilization %.1f%%, chains {%s}, %d failures" $design $utilization $lengths $failures]
exit [expr {$failures > 0}]
