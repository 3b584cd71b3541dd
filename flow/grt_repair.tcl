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

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
