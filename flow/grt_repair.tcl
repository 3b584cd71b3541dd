# repairs on global-route parasitics, inside an incremental session of the router
estimate_parasitics -global_routing
global_route -start_incremental

# slews and hold are repaired to B0's slew limit, and the constraints' own limit is set again after
set_max_transition $::env(REPAIR_SLEW_LIMIT) [current_design]
repair_design
repair_timing -setup -verbose

# setup repair can hang a large inverter on a small gate, so slews are repaired again before hold
repair_design
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_buffers

# The repairs above take scan_en for the constant of the functional constraints, so its tree is
# repaired here, once the paths and the clock routes are settled. Without this the port buffer drove
# 19 BUFx8 in 208 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]

# The chain at the cfg_clk port was sized on placement estimates, and the routed clock wires move the
# two trees apart by up to 17 ps. The crossings are read again on the routes, and the chain gets one
# buffer more or one less where that brings their centre closer to zero.
source [file join [file dirname [info script]] clock_offset.tcl]
estimate_parasitics -global_routing
set chain {}
foreach cell [get_cells -quiet cfg_clk_delay*] {
  lappend chain [get_full_name $cell]
}
set chain [lsort $chain]
if {[llength $chain] == 0} {
  error "no cfg_clk delay chain"
}
set last [lindex $chain end]
set step [expr {[get_property [get_pins $last/Y] arrival_max_rise] - [get_property [get_pins $last/A] arrival_max_rise]}]
set centre [crossing_centre]
if {-$centre > $step / 2} {
  insert_buffer -net [get_nets cfg_clk] -buffer_cell [get_property [get_cells $last] ref_name] \
    -buffer_name cfg_clk_delay_routed -net_name cfg_clk_delay_routed
} elseif {$centre > $step / 2 && [llength $chain] > 1} {
  remove_buffers [get_cells $last]
}
estimate_parasitics -global_routing
puts [format "crossings centred at %+.1f ps on the routes, chain step %.1f ps" [crossing_centre] $step]

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
