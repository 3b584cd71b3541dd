# times in ps, capacitance in fF

# both clocks shift at 100 MHz from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# between the clocks the integration allows 20 ps more difference in arrival at the two clock pins
set_clock_uncertainty -setup 54 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 54 -from cfg_clk -to core_clk
set_clock_uncertainty -hold 25 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 25 -from cfg_clk -to core_clk

set_max_transition 150 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# scan_en high selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# scan_mode high holds both synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]

source /opt/signoff/sdc.tcl

# scan tester
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# the tester holds them while it shifts, so in this mode only their wire delay is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
# the tester ignores them while it shifts, so in this mode only their wire delay is bounded
set_max_delay -ignore_clock_latency 10000 -to [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# resets
# core_rst_n is asynchronous and reaches only the first stage of its synchronizer, because scan_mode holds
# the synchronized reset off, so only its wire delay is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk ahead of its synchronizer
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous and reaches only the first stage of its synchronizer, because scan_mode holds
# the synchronized reset off, so only its wire delay is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk ahead of its synchronizer
set_false_path -hold -from [get_ports cfg_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
