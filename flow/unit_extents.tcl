read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]
puts [format "die  %8.3f %8.3f %8.3f %8.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts [format "core %8.3f %8.3f %8.3f %8.3f" $core_lx $core_ly $core_ux $core_uy]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-36s %-16s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# standard cells and their nets
# a named cell belongs to its unit, the matcher is split by engine, numbered memory wrappers are
# merged (u_history0 to u_history3) and registers of the top level count as top
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set id [$inst getId]
  set box [$inst getBBox]
  set x($id) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y($id) [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$inst getName]
  set cell_nets($id) {}
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    switch [$net getSigType] {
      CLOCK {
        set on_clock 1
      }
      SIGNAL {
        lappend cell_nets($id) [$net getId]
        lappend net_cells([$net getId]) $id
      }
    }
  }
  if {[string first . $name] >= 0 || [string first {$_} $name] >= 0} {
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] == 1} {
      set unit top
    } elseif {$unit eq "u_matcher" && [llength $parts] > 2} {
      append unit . [lindex $parts 1]
    }
    regsub {[0-9]+$} $unit "" label($id)
    set named($id) 1
  } elseif {$on_clock} {
    set label($id) clock
    set named($id) 1
  }
  lappend cells $id
}

# attribute unnamed cells
# each round gives an unnamed cell the unit found on most of its nets, among the cells labelled
# before the round. nets of more than 64 pins (scan enable, resets) are skipped because they reach
# every unit.
set fanout_limit 64
for {set round 1} {$round <= 100} {incr round} {
  set found {}
  foreach id $cells {
    if {[info exists label($id)]} {
      continue
    }
    set votes [dict create]
    foreach net $cell_nets($id) {
      if {[llength $net_cells($net)] > $fanout_limit} {
        continue
      }
      set seen {}
      foreach other $net_cells($net) {
        if {[info exists label($other)] && $label($other) ni $seen} {
          lappend seen $label($other)
          dict incr votes $label($other)
        }
      }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    if {$best ne ""} {
      lappend found $id $best
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {id unit} $found {
    set label($id) $unit
  }
}
puts "attribution rounds [expr {$round - 1}]"

proc percentile {sorted fraction} {
  lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]
}

proc report {unit kind xs ys} {
  global core_lx core_ly core_ux core_uy
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set x_median [percentile $xs 0.5]
  set y_median [percentile $ys 0.5]
  puts [format "%-20s %-5s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5.2f %5.2f" $unit $kind [llength $xs] \
    [percentile $xs 0.05] [percentile $xs 0.95] [percentile $ys 0.05] [percentile $ys 0.95] $x_median $y_median \
    [expr {($x_median - $core_lx) / ($core_ux - $core_lx)}] [expr {($y_median - $core_ly) / ($core_uy - $core_ly)}]]
}

set unattributed 0
foreach id $cells {
  if {![info exists label($id)]} {
    incr unattributed
    continue
  }
  lappend all_x($label($id)) $x($id)
  lappend all_y($label($id)) $y($id)
  if {[info exists named($id)]} {
    lappend named_x($label($id)) $x($id)
    lappend named_y($label($id)) $y($id)
  }
}
puts "standard cells [llength $cells], unattributed $unattributed"

# extents per unit
# the named line counts only the unit's own named cells (mostly registers) as a check on the
# attribution, and x/w and y/h place the median within the core
set units {u_matcher.u_insert u_matcher.u_lookup u_matcher.u_parse u_matcher.u_fetch u_matcher.u_compare
  u_palette u_indexmap u_mode u_packer u_input u_config}
foreach unit [lsort [array names all_x]] {
  if {$unit ni $units} {
    lappend units $unit
  }
}
puts [format "%-20s %-5s %6s %7s %7s %7s %7s %7s %7s %5s %5s" unit cells count \
  x05 x95 y05 y95 x50 y50 x/w y/h]
foreach unit $units {
  if {![info exists all_x($unit)]} {
    puts [format "%-20s not found" $unit]
    continue
  }
  report $unit all $all_x($unit) $all_y($unit)
  report $unit named $named_x($unit) $named_y($unit)
}

# cell centres with their units, for the floorplan picture
if {[info exists ::env(UNITS_FILE)]} {
  set out [open $::env(UNITS_FILE) w]
  foreach id $cells {
    if {[info exists label($id)]} {
      puts $out [format "%.2f %.2f %s" $x($id) $y($id) $label($id)]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "macro %.3f %.3f %.3f %.3f %s %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [um [$box yMax]] [$inst getOrient] [$inst getName]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $out [format "pin %.3f %.3f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  puts $out [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  close $out
}
