source checks/targets.tcl
source checks/session.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances and standard-cell area of the netlist
# Fillers and taps are physical only and stay out of both. Hold cells are those the repair named
# hold* and every instance of the kit's HB* hold buffers.
set instances 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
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

# signal nets over the B0 slew limit at any pin
# The mode holds scan_en and scan_mode constant, and the timer gives the pins of a constant net no slew,
# while the sign-off measures every net, so their trees are freed while the slews are read.
unset_case_analysis [get_ports {scan_en scan_mode}]
set clock_nets {}
foreach clock_net [sta::find_all_clk_nets] {
  dict set clock_nets [$clock_net getName] 1
}
set slow_nets {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $b0_slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    error "[get_full_name $pin] is over $b0_slew_limit ps without a net"
  }
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  if {![dict exists $slow_nets $name] || $slew > [lindex [dict get $slow_nets $name] 1]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -of_objects $net -filter "direction == input"]
    }
    dict set slow_nets $name [list [get_full_name [lindex $driver 0]] $slew]
  }
}

set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en scan_mode}]

# endpoints under the B0 hold margin
set near_hold {}
foreach path_end [find_timing_paths -path_delay min -slack_max $b0_hold_margin -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if {$slack < $b0_hold_margin} {
    dict set near_hold [get_full_name [get_property $path_end endpoint]] $slack
  }
}

puts [format "B0 items at %s %s: %d nets over %.0f ps, %d endpoints under %.0f ps of hold slack" $corner $mode \
  [dict size $slow_nets] $b0_slew_limit [dict size $near_hold] $b0_hold_margin]

set results [open $::env(RESULT_FILE) w]
puts $results [list instances $instances]
puts $results [list cell_area [format %.3f $cell_area]]
puts $results [list hold_cells $hold_cells [format %.3f $hold_area]]
puts $results [list nets [dict size $slow_nets]]
dict for {name item} $slow_nets {
  lassign $item driver slew
  puts $results [list net $name $driver [format %.1f $slew]]
}
puts $results [list endpoints [dict size $near_hold]]
dict for {name slack} $near_hold {
  puts $results [list endpoint $name [format %.1f $slack]]
}
close $results
