set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46}

# SS and FF, each with the typical SRAM views
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group file} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$file
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(A0_DB)
set ::clock_tree_built 1
read_sdc constraints/b0/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(A0_SPEF)
}
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc worst_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The constraints hold scan_en and scan_mode constant, and the timer gives the pins of a constant net no
# slew, while the sign-off measures the slew of every net. Their trees are freed for the slew repair and
# for this figure, and held again for timing.
proc free_constant_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc hold_constant_ports {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# largest slew at any pin or port off the clock network
proc max_signal_slew {} {
  free_constant_ports
  set clock_nets {}
  foreach clock_net [sta::find_all_clk_nets] {
    dict set clock_nets [get_full_name $clock_net] 1
  }
  set slews {}
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend slews [list $slew $pin]
    }
  }
  hold_constant_ports
  foreach item [lsort -real -decreasing -index 0 $slews] {
    lassign $item slew pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![dict exists $clock_nets [get_full_name $net]]} {
      return [list $slew [get_full_name $pin]]
    }
  }
  return {0 none}
}

proc report_timing_figures {stage} {
  foreach corner {slow fast} name {SS FF} {
    puts [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $name [worst_slack $corner max] \
      [worst_slack $corner min]]
  }
  lassign [max_signal_slew] slew pin
  puts [format "%s: max signal slew %.1f ps at %s" $stage $slew $pin]
  puts "$stage: limit violations: slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# connections of every signal net, to find the nets that the repairs change
proc net_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

report_timing_figures "A0 start"

# A0's fill, decaps included, goes back in after the route
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
puts "A0 fill cells: $fill_masters"

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# A0 as it stands, every existing cell locked
set start {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $status]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_connections [net_connections $block]

# registers, SRAMs and the clock tree stay as they are
set_dont_touch [all_registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach clock_net [sta::find_all_clk_nets] {
  set_dont_touch $clock_net
  set driver [[$block findNet [get_full_name $clock_net]] getFirstOutput]
  if {$driver ne "NULL"} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
  }
}

# the flow's bars on cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Slew is repaired 5% inside the B0 limit, because the new nets are timed without parasitics until
# the route.
free_constant_ports
repair_design -slew_margin 5
hold_constant_ports

# The functional constraints bound the scan inputs by a maximum delay alone, so the shift mode's hold
# check from them is added here, as the flow does for its own repairs.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]

# Hold is repaired 5 ps past the B0 uncertainty, because new nets carry no extracted parasitics until
# the route. Setup keeps 10 ps for the same reason.
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_buffers

# new and resized cells are legalized around the locked ones
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    lappend resized $name
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement 5
dict for {name item} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $item 3]
  }
}
check_placement

# cells that moved or left, against A0
set moved {}
set removed {}
set largest_move 0.0
dict for {name item} $start {
  lassign $item master x y status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend moved $name
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set largest_move [expr {max($largest_move, $distance)}]
  }
}

# wires of every net whose pins changed or moved
set rerouted [dict create]
dict for {name pins} [net_connections $block] {
  if {![dict exists $start_connections $name] || [dict get $start_connections $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name [concat $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "B0 nets rerouted: [dict size $rerouted]"

set output $::env(B0_DIR)
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -output_drc $output/route_drc.rpt -verbose 1
puts "B0 antenna violations: [check_antennas]"

filler_placement $fill_masters
global_connect
check_placement

# the layout and its netlist, taps and fillers left out of the netlist
write_db $output/final.odb
write_def $output/final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [string match CORE_WELLTAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output/final.v

# B0 timed on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output/final.spef
}
report_timing_figures "B0 routed"

# instances and standard-cell area as the A0 projection counts them, fillers and taps left out
set instances 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr instances
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

set touched [dict create]
foreach name [concat $added $resized $moved $removed] {
  dict set touched $name 1
}
puts [format "B0 instances added %d, resized %d, moved %d (largest move %.3f um), removed %d" [llength $added] \
  [llength $resized] [llength $moved] $largest_move [llength $removed]]
puts [format "B0 touched %d of %d instances, %.3f%% (limit 3%%)" [dict size $touched] $instances \
  [expr {100.0 * [dict size $touched] / $instances}]]
puts [format "B0 hold buffers %d cells, %.1f um2 of %.1f um2 standard cells, %.2f%% (limit 10%%)" $hold_cells \
  $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
