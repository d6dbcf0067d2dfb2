# Hamilton-WRP, scan shift mode (ps, fF)

# Clocks
# Both clock pins carry 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan on
# Every scan flop takes its shift input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports pix_*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Ports on core_clk, 5 ns each way
set core_inputs [get_ports -filter "direction == input" {m_axi_* pix_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {m_axi_* pix_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on cfg_clk, 5 ns each way
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] frame_start scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_edge -max 5000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 5000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Resets
# Both resets assert asynchronously and are released through a reset
# synchronizer in each domain, so they are bounded as in functional mode and
# have no hold relation to either clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports reset_*]
set_false_path -hold -from [get_ports reset_*]

# Crossings between core_clk and cfg_clk
# Chains 0 to 6 shift on core_clk and chain 7 on cfg_clk, so no shift path
# crosses. The functional crossings keep their functional bound and have no
# hold check, as the tester does not relate the two clock pins.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
