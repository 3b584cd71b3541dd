set block [ord::get_db_block]

global_connect
detailed_placement
estimate_parasitics -placement

# The RTL's clock gates are the smallest ICG. Where the tree builder left a gate to drive its registers
# or its macro alone, each is raised through the ICG sizes until its output slew at SS is within 50 ps,
# which keeps the pins behind it under the 80 ps of the clock pins. A macro's 25 fF clock pin takes the
# largest, ICGx8DC, with 46 ps at 23 fF.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx5 ICGx8DC}
set raised 0
for {set round 1} {$round < [llength $gate_sizes]} {incr round} {
  set steps 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICG\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    set index [lsearch $gate_sizes $size]
    if {$index < 0 || $index == [llength $gate_sizes] - 1} {
      continue
    }
    if {[get_property [get_pins [string map {\[ \\\[ \] \\\]} [$inst getName]]/GCLK] slew_max] > 50} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index + 1}]]_ASAP7_75t_R]
      incr steps
    }
  }
  if {$steps == 0} {
    break
  }
  incr raised $steps
  estimate_parasitics -placement
}
puts "clock gates: $raised size steps"
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_order.tcl]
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
# at the cfg_clk port brings it to the core tree's delay. The chain is sized at the register pairs of the
# crossings, whose skew the specification bounds, and tracks the core tree from SS to FF.
source [file join [file dirname [info script]] clock_offset.tcl]
set_propagated_clock [all_clocks]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set root_master [[$iterm getInst] getMaster]
}
set centre [crossing_centre]
set step 0.0
while {-$centre > $step / 2} {
  insert_buffer -net [get_nets cfg_clk] -buffer_cell [$root_master getName] -buffer_name cfg_clk_delay \
    -net_name cfg_clk_delay
  estimate_parasitics -placement
  set next_centre [crossing_centre]
  set step [expr {$next_centre - $centre}]
  set centre $next_centre
  if {$step <= 0} {
    error "a buffer at the cfg_clk port added no delay"
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "crossings centred at %+.1f ps after the cfg_clk chain" [crossing_centre]]
puts [format "clock arrival at SS: core_clk %.1f, cfg_clk %.1f" [mean_arrival core_clk max] [mean_arrival cfg_clk max]]
puts [format "clock arrival at FF: core_clk %.1f, cfg_clk %.1f" [mean_arrival core_clk min] [mean_arrival cfg_clk min]]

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
