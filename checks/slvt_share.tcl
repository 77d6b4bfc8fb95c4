source [file join [file dirname [info script]] layout_load.tcl]

# LIMIT
set limit 35

# CELLS BY FLAVOUR
# The kit names the flavour at the end of the cell (_R, _L, _SL). Only the level's own logic cells
# count: fill, decap and tap cells are physical only and left out, as are macros.
set flavours {}
set counted 0
set left_out {fill 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    dict incr left_out [cell_kind $inst]
    continue
  }
  if {![regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    error "slvt_share: [$inst getName] is a [[$inst getMaster] getName], of no flavour of the kit"
  }
  dict incr flavours $flavour
  incr counted
}
if {$counted == 0} {
  error "slvt_share: $database holds no standard cells"
}

# VERDICT
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $counted}]
foreach {flavour count} [lsort -stride 2 -index 0 $flavours] {
  puts [format "  %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $counted}]]
}
puts [format "slvt_share: %s %s %d of %d standard cells are SLVT, %.1f%%, at most %d%% (left out: %d fill and decap, %d tap cells, %d macros)" \
  $design [expr {$share <= $limit ? "PASS" : "FAIL"}] $slvt $counted $share $limit \
  [dict get $left_out fill] [dict get $left_out tap] [dict get $left_out macro]]
exit [expr {$share > $limit}]
