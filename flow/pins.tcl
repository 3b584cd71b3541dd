set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]

# south edge in the frame-fetch neighbor's frozen order, west to east, low bits first
set south {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 30} {incr bit} {
    lappend south "s_axis_tdata\[[expr {30 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend south "m_axis_tdata\[[expr {16 * $lane + $bit}]\]"
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south "m_axis_tkeep\[$bit\]"
}
lappend south m_axis_tlast m_axis_tvalid m_axis_tready

# spread evenly on M5 tracks, 10 um clear of both corners
set track 0.048
set margin 10.0
set pitch [expr {floor(($die_ux - $die_lx - 2 * $margin) / ([llength $south] - 1) / $track) * $track}]
set x [expr {$die_lx + $margin}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# everything else on the west edge
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $south} {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west -region left:*
