source checks/targets.tcl

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_width <= 0 || $core_width <= 0 || $core_height <= 0} {
  error "no die or core outline in $::env(DB_FILE)"
}
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$die_height / $die_width}]
puts [format "die %.3f x %.3f um, %.1f um2, height to width %.4f" $die_width $die_height $die_area $ratio]
puts [format "core %.3f x %.3f um, %.1f um2, height to width %.4f" $core_width $core_height $core_area \
  [expr {$core_height / $core_width}]]

# cells, taps and macros over the core, without fillers
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2: %.2f%% of the core" $cell_area $tap_area $macro_area \
  $utilization]

set ratio_error [expr {100.0 * ($ratio / $outline_ratio - 1.0)}]
set result PASS
if {abs($utilization - $utilization_target) > $utilization_tolerance || abs($ratio_error) > $outline_ratio_tolerance} {
  set result FAIL
}
puts [format "CHECK outline %s utilization %.1f%% (limit %.0f +/- %.0f%%), height to width %.3f, %+.2f%% off %.1f\
 (limit %.1f%%), die %.3f x %.3f um, %.0f um2" $result $utilization $utilization_target $utilization_tolerance \
  $ratio $ratio_error $outline_ratio $outline_ratio_tolerance $die_width $die_height $die_area]
if {$result ne "PASS"} {
  exit 1
}
