# OUTLINE
# The lanes stand in a row along the south edge, lane 0 west, with 11.664 um channels, the
# widest whole number of 0.432 um steps within 12 um, so that every copy sits on the same
# site and track grid. A band of rows runs under them for the SerDes pins' buffers, and
# another west of lane 0 for the ring and scan ends. The outline is fixed from the top of RTL
# d4cdc11 (run signoff-top-5), whose height came from the specification's 52% over cells, taps,
# SRAMs and lanes. With the outline left empty, the height is derived again that way.
set outline {780.192 259.2}
set utilization 0.52
set margin 1.08
set channel 11.664
set south_band 5.4
set west_band 15.12
set sram_gap 4.32

set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set lane_master [$db findMaster ddc_lane]
set sram_master [$db findMaster fakeram_256x128]
set lane_width [expr {double([$lane_master getWidth]) / $scale}]
set lane_height [expr {double([$lane_master getHeight]) / $scale}]
set sram_width [expr {double([$sram_master getWidth]) / $scale}]
set sram_height [expr {double([$sram_master getHeight]) / $scale}]

set lanes {}
set srams {}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ddc_lane"} {
    lappend lanes [$inst getName]
  } elseif {[$master getName] eq "fakeram_256x128"} {
    regexp {u_sram(\d+)} [$inst getName] -> index
    dict set srams $index [$inst getName]
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_unscanned $inst]} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}
set lanes [lsort -dictionary $lanes]

set lane_x0 [expr {0.432 * ceil(($margin + $west_band) / 0.432)}]
set lane_y0 [expr {2.16 * ceil(($margin + $south_band) / 2.16)}]
set sram_y0 [expr {2.16 * ceil(($lane_y0 + $lane_height + $sram_gap) / 2.16)}]
if {![llength $outline]} {
  set width [expr {0.432 * ceil(($lane_x0 + [llength $lanes] * ($lane_width + $channel) - $channel + $margin) / 0.432)}]
  set core_width [expr {$width - 2 * $margin}]
  set height [expr {max($area / $utilization / $core_width + 2 * $margin, $sram_y0 + $sram_height + 10.8)}]
  set outline [list $width [expr {2.16 * ceil($height / 2.16)}]]
  puts [format "floorplan: cells, SRAMs and lanes %.0f um2, outline %.3f x %.2f um" $area {*}$outline]
}
lassign $outline width height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each SRAM stands upright over its lane's east end with its pins facing west, toward the
# lane's receiver and write logic beside it and the word that leaves the lane northward.
set index 0
foreach lane $lanes {
  set x [expr {$lane_x0 + $index * ($lane_width + $channel)}]
  place_macro -macro_name $lane -location [list $x $lane_y0] -orientation R0 -exact
  set sram_x [expr {0.432 * floor(($x + $lane_width - $sram_width) / 0.432)}]
  place_macro -macro_name [dict get $srams $index] -location [list $sram_x $sram_y0] -orientation R0 -exact
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# PINS
# Each lane's SerDes pins go straight down from the lane to the south edge, and lane 0's ring
# and scan pins straight west; the outputs of the top's own ring node and scan segment stand
# just above them. The baseband stream and core_clk leave at the middle of the north edge.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]
}
foreach lane $lanes {
  set index [string range $lane 6 end]
  foreach iterm [[$block findInst $lane] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^lane_(clk|rst_n)$} $pin]} {
      set port ${pin}_$index
    } elseif {[regexp {^lane_data\[(\d+)\]$} $pin -> bit]} {
      set port "lane_data_$index\[$bit\]"
    } else {
      continue
    }
    place_pin -pin_name $port -layer M5 -location [list [lindex [pin_centre $iterm] 0] 0] -force_to_die_boundary
  }
}

set lane0 [$block findInst [lindex $lanes 0]]
set highest 0
foreach iterm [$lane0 getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(ring_in|scan_in|ring_clk|ring_rst_n|scan_clk|scan_en|test_mode)} $pin]} {
    set y [lindex [pin_centre $iterm] 1]
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set highest [expr {max($highest, $y)}]
  }
}
set pitch 0.96
place_edge_pins [concat [ports_in_order ring_out*] [ports_in_order scan_out*]] west [expr {$highest + 2 * $pitch}] $pitch

set stream_pitch 0.384
set data [ports_in_order bb_data*]
set north [concat [lrange $data 0 63] [ports_in_order bb_lane*] bb_valid core_clk core_rst_n bb_ready bb_frame [lrange $data 64 127]]
set clock_at [lsearch $north core_clk]
place_edge_pins $north north [expr {$width / 2 - $clock_at * $stream_pitch}] $stream_pitch

# TAPS AND KEEP-OUTS
# Rows stop 2.16 um short of every macro. The channels between lanes stay plain, because row
# pieces under 14 um would get no tap and are dropped.
set halo 2.16
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6 over the top's own rows, M7 across everything, and
# M8 and M9 straps under the bumps at a 50 um pitch per rail. The lanes join from M7 onto their
# M6 pins, the SRAMs from M5 onto their M4 pins. The via pitches keep the deck's cut spacing
# above M6.
# M8 and M9 carry no signals here, so they take as much supply metal as the deck allows: straps
# of 2 um, its widest. Each rail has two M9 straps 6 um apart in every 25 um, so that both
# lie under one bump's 16 um pad, which feeds them together. With a single 1.6 um
# strap a rail, the drop read 2.47% on VSS (signoff-top-ir-1), and a feed point a bump in
# place of the pad read 3.41%, so most of the drop built up in the thin M9 next to the feed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 5
foreach {net offset} {VSS 4 VSS 10 VDD 16.5 VDD 22.5} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 25 -offset $offset -nets $net
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells ddc_lane -voltage_domains CORE -halo [lrepeat 4 $halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo [lrepeat 4 $halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
