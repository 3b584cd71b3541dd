# times in ps, on top of the A0 constraints of the same mode
source constraints/func.sdc

# hold margin for the foundry's updated aging guidance, 5 ps over A0
set_clock_uncertainty -hold 10 [all_clocks]

# the 20 ps of arrival difference at the two clock pins stays on top of that
set_clock_uncertainty -hold 30 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 30 -from cfg_clk -to core_clk

# aged signal edges must stay sharp, so data nets get 110 ps in place of 150
set_max_transition 110 [current_design]
