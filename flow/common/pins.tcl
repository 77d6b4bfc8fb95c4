# Port names that match a pattern, in order of their bit index.
proc ports_in_order {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend keyed [list $index $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Places pins in the given order along one edge of the die, from a start position in
# microns along that edge, at a fixed pitch.
proc place_edge_pins {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $scale}]
  set height [expr {double([$die yMax]) / $scale}]
  set position $start
  foreach name $names {
    switch $edge {
      south { set layer M5 ; set location [list $position 0] }
      north { set layer M5 ; set location [list $position $height] }
      west  { set layer M4 ; set location [list 0 $position] }
      east  { set layer M4 ; set location [list $width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
