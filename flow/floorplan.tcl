read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# synthesized cells, macros and the growth of the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# clock tree, hold and repair buffers, as measured from the scan netlist to the routed layout (release 1.2)
set growth 1.17
set routed_area [expr {($cell_area + $scan_growth) * $growth}]

# The outline was frozen again for the clock gates and complemented copies of release 1.2: 53% of the
# routed area of that netlist (27,721 um2 of cells, taps and macros on a first layout at a die of
# 180.900 x 289.440 um, 55% there), with the die at 1.6:1. 3,414 sites across and 1,092 rows up give a
# die of 184.356 x 294.840 um, 0.044% under 1.6:1.
set row_height 0.270
set site_width 0.054
set die_width [expr {3414 * $site_width}]
set die_height [expr {1092 * $row_height}]

# 8 rows and 40 sites between core and die edge
set margin_y [expr {8 * $row_height}]
set margin_x [expr {40 * $site_width}]
set width [expr {$die_width - 2 * $margin_x}]
set height [expr {$die_height - 2 * $margin_y}]

# one tap every 25 um of each row, plus the two end caps
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set taps [expr {ceil($height / $row_height) * (ceil($width / 25.0) + 2)}]
set tap_area [expr {$taps * [master_area $tap_master]}]
set utilization [expr {($routed_area + $tap_area + $macro_area) / ($width * $height)}]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "# synthesized cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts $out [format "# expected routed cells %.0f um2 and taps %.0f um2, %.1f%% utilization" $routed_area $tap_area [expr {100 * $utilization}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out

puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
