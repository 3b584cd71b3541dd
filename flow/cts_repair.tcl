set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# tree cells of core_clk, gates and their branches aside
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend nets [[output_of $inst] getNet]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set drives_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
puts "core_clk: [llength $leaves] leaf drivers"

# Each SRAM clock gets a buffer at its pin, fed from the input net of the nearest leaf driver, so the
# macro is clocked with the registers around it and its 25 fF load stays off the register nets.
# The buffer is the leaf's cell, but at least BUFx10, since a BUFx5 left 85 ps of slew at a history bank.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }

  set master [$nearest getMaster]
  if {[regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && $drive < 10} {
    set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_$vt]
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [input_of $buffer] connect [[input_of $nearest] getNet]
  [output_of $buffer] connect $net
  $clock_pin connect $net

  # just outside the macro edge that carries the pin, legalized below
  set macro_box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s by a %s in parallel with %s, %.1f um away" [$inst getName] [$master getName] \
    [$nearest getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

# mean clock arrival at a clock's registers, late at SS or early at FF
proc mean_arrival {clock side} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
    incr count
  }
  expr {$total / $count}
}

# The configuration tree is far shallower than the core tree, so a chain of the core tree's root buffer
# at the cfg_clk port brings it to the same insertion delay. The chain tracks the core tree from SS to FF.
set_propagated_clock [all_clocks]
set core_late [mean_arrival core_clk max]
set core_early [mean_arrival core_clk min]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set root_master [[$iterm getInst] getMaster]
}
set gap [expr {$core_late - [mean_arrival cfg_clk max]}]
set step 0.0
while {$gap > $step / 2} {
  insert_buffer -net [get_nets cfg_clk] -buffer_cell [$root_master getName] -buffer_name cfg_clk_delay \
    -net_name cfg_clk_delay
  estimate_parasitics -placement
  set next_gap [expr {$core_late - [mean_arrival cfg_clk max]}]
  set step [expr {$gap - $next_gap}]
  set gap $next_gap
  if {$step <= 0} {
    error "a buffer at the cfg_clk port added no delay"
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "clock arrival at SS: core_clk %.1f, cfg_clk %.1f" $core_late [mean_arrival cfg_clk max]]
puts [format "clock arrival at FF: core_clk %.1f, cfg_clk %.1f" $core_early [mean_arrival cfg_clk min]]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# scan_en stays at 0 for the repairs, and its buffer tree is repaired last, after global routing.
# Freed here, its repairs crowded the north of the core and pushed a clock branch into a detour.

# The functional constraints bound the scan inputs by a maximum delay alone, so the shift mode's hold
# check from them is added for the repairs. Without it the 16 chain heads missed hold by up to 72 ps.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# Setup first, then hold with the hold buffers, which stay barred for every other repair. The hold
# repair keeps to B0's slew limit, since the weak hold buffers were the slowest edges of the layout.
repair_timing -setup -verbose
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_buffers
set_max_transition $::env(REPAIR_SLEW_LIMIT) [current_design]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
set_dont_use $hold_buffers

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
