# OUTLINE
# The outline is fixed from the routed lane of RTL d4cdc11 (6,280 um2 of cells and taps in
# run signoff-lane-2) at the specification's 58%, in the plan's shape of 110 um high by 70 um
# wide. Without it, the core is sized from the netlist, its flops counted in their scan form,
# which left the routed lane at 61%. Widths are whole steps of 0.432 um and heights of 2.16 um,
# so that sites, rows and the M1 to M6 tracks fall on one grid in every copy at the top.
set outline {85.104 131.76}
set utilization 0.58
set aspect [expr {110.0 / 70.0}]
set margin 1.08

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
if {![llength $outline]} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_unscanned $inst]} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  }
  set core_width [expr {sqrt($area / $utilization / $aspect)}]
  set core_height [expr {$area / $utilization / $core_width}]
  set outline [list [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432)}] \
                    [expr {2.16 * ceil(($core_height + 2 * $margin) / 2.16)}]]
  puts [format "floorplan: cells with scan flops %.1f um2, outline %.3f x %.2f um" $area {*}$outline]
}
lassign $outline width height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS
# SerDes pins in the middle of the south edge under the front end, with the clock among the
# data bits.
set pitch 0.96
set south [concat lane_rst_n [lrange [ports_in_order lane_data*] 0 7] lane_clk [lrange [ports_in_order lane_data*] 8 15]]
place_edge_pins $south south [expr {($width - ([llength $south] - 1) * $pitch) / 2}] $pitch

# Each carrier's 32 bits of the word stand over its quarter of the north edge, with the
# handshake pins between carriers 1 and 2.
set word [ports_in_order word_data*]
set word_pitch [expr {min(0.48, 0.048 * floor(($width / 4 - 1.0) / 32 / 0.048))}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set bits [lrange $word [expr {32 * $carrier}] [expr {32 * $carrier + 31}]]
  set start [expr {($carrier + 0.5) * $width / 4 - 15.5 * $word_pitch}]
  place_edge_pins $bits north $start $word_pitch
}
place_edge_pins {word_req word_ack} north [expr {$width / 2 - $word_pitch / 2}] $word_pitch

# Ring and scan enter on the west edge and leave on the east edge at the same heights, so that
# both hop straight across the channel into the next lane.
set west [concat ring_clk ring_rst_n scan_clk scan_en test_mode [ports_in_order ring_in*] [ports_in_order scan_in*]]
set start [expr {($height - ([llength $west] - 1) * $pitch) / 2}]
place_edge_pins $west west $start $pitch
set east_start [expr {$start + 5 * $pitch}]
place_edge_pins [concat [ports_in_order ring_out*] [ports_in_order scan_out*]] east $east_start $pitch

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# M1 and M2 rails, M5 and M6 straps, and the supply pins on M6, where the top joins the lane
# from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen
