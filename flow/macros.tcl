set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place_macro rounds up to put the M4 pins on track, so a macro flush with the north edge is rounded down first
proc below {y} {
  expr {floor($y / 0.048) * 0.048}
}

# each macro keeps cells 1 um off all its sides, as far as the rows are cut round it
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# the floorplan holds exactly the 13 SRAMs, and synthesis drops one whose data nothing reads
foreach {master count} {fakeram7_64x256 1 fakeram_256x128 4 fakeram_256x64 6 fakeram_32x46 2} {
  if {[llength [macros_of $master]] != $count} {
    error "the floorplan places $count $master, the netlist holds [llength [macros_of $master]]"
  }
}

# region borders of the floorplan table, which was drawn for a 156 x 250 um core
set south_band [expr {$core_height * 30.0 / 250.0}]
set west_strip_start [expr {$core_height * 82.0 / 250.0}]
set centre_west [expr {$core_lx + $core_width * 50.0 / 156.0}]
set centre_east [expr {$core_lx + $core_width * 104.0 / 156.0}]

# block buffer at the south-west, flush with the west edge, pins facing east
set bbuf [lindex [macros_of fakeram7_64x256] 0]
place $bbuf $core_lx [expr {$core_ly + $south_band}] MY

# Stacked macros keep two halos (2 um) apart. Abutted, the M4 pins nearest their common edge broke the
# router's spacing rules against the other macro's obstruction.
set stack_gap 2.0

# head banks above chain banks, two columns of three flush with the north-east corner, pins facing a 14 um channel
set tables [macros_of fakeram_256x64]
set heads {}
set chains {}
foreach table $tables {
  if {[string match *head* [$table getName]]} {
    lappend heads $table
  } else {
    lappend chains $table
  }
}
set tables [concat $heads $chains]
lassign [size_of [lindex $tables 0]] table_width table_height
set table_channel 14.0
set table_east [expr {$core_ux - $table_width}]
set table_west [expr {$table_east - $table_channel - $table_width}]
foreach table $tables row {0 0 1 1 2 2} column {west east west east west east} {
  set y [below [expr {$core_uy - ($row + 1) * $table_height - $row * $stack_gap}]]
  if {$column eq "west"} {
    place $table $table_west $y MY
  } else {
    place $table $table_east $y R0
  }
}

# history banks as a 2 x 2 group, flush with the north edge, all pins facing a 16 um channel,
# centred in its region but kept two halos (2 um) clear of the table columns
set history [macros_of fakeram_256x128]
lassign [size_of [lindex $history 0]] bank_width bank_height
set history_channel 16.0
set group_width [expr {2 * $bank_width + $history_channel}]
set history_west [expr {min(($centre_west + $centre_east - $group_width) / 2.0, $table_west - 2.0 - $group_width)}]
set history_east [expr {$history_west + $bank_width + $history_channel}]
foreach bank $history row {0 0 1 1} column {west east west east} {
  set y [below [expr {$core_uy - ($row + 1) * $bank_height - $row * $stack_gap}]]
  if {$column eq "west"} {
    place $bank $history_west $y MY
  } else {
    place $bank $history_east $y R0
  }
}

# predictor banks stacked at the foot of the west strip, flush with the west edge, pins facing east
set y [expr {$core_ly + $west_strip_start}]
foreach predictor [macros_of fakeram_32x46] {
  place $predictor $core_lx $y MY
  set y [expr {double([[$predictor getBBox] yMax]) / $dbu + $stack_gap}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
