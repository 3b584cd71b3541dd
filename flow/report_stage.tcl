set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46}

# SS and FF, each with the typical SRAM views; the kit holds later copies of some libraries, which the flow does not read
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

read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# clock arrival at the registers, late at SS and early at FF: least, mean and largest
foreach clock {core_clk cfg_clk} {
  set arrivals {max {} min {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    foreach side {max min} {
      dict lappend arrivals $side [get_property $pin arrival_${side}_rise]
    }
  }
  foreach side {max min} corner {SS FF} {
    set times [lsort -real [dict get $arrivals $side]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "arrival of %s at %s: %.1f, mean %.1f, %.1f ps" $clock $corner [lindex $times 0] $mean [lindex $times end]]
  }
}

report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -digits 1
puts "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
 fanout [sta::max_fanout_violation_count]"

# every pin on the clock network, tree cells and clock pins alike
set worst_slew 0
set worst_pin ""
foreach clock_net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects [get_nets [get_full_name $clock_net]]] {
    set slew [get_property -object_type pin $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock slew at SS %.1f ps at %s" $worst_slew $worst_pin]

# what B0's tighter limits would touch: driver pins over 110 ps of slew, endpoints under 10 ps of hold slack
set slow_drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 110.0} {
    incr slow_drivers
  }
}
set near_hold 0
foreach vertex [sta::endpoints] {
  set slack [get_property [$vertex pin] slack_min]
  if {$slack < 10.0} {
    incr near_hold
  }
}
puts "over 110 ps of slew: $slow_drivers drivers, under 10 ps of hold slack: $near_hold endpoints"

# cells of the hold repair, and the kit's hold buffers among them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set delay_cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match HB*xp67_ASAP7_75t_* [$master getName]]} {
    incr delay_cells
  }
}
puts [format "hold buffers %d (%d of them HB*xp67), %.1f um2" $hold_count $delay_cells $hold_area]
report_design_area
