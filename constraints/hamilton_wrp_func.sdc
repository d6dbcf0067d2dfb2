# Hamilton-WRP, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# The shift path through every scan flop and the test enable of every clock
# gate are held inactive, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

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

# West, AXI4 read master on core_clk
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_edge -max 400 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 400 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# East, pixel streams on core_clk
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$core_edge -max 550 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 550 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs

# South, register port and frame start on cfg_clk
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] frame_start}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 2500 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 2500 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# South, scan ports on the clock of their chain
# Chains 0 to 6 shift on core_clk and chain 7 on cfg_clk. In this mode
# scan_in is not sampled and scan_out is not observed, so they get a nominal
# 100 ps outside and the last flop of each chain has the rest of the period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 100 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_edge -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[7]}]

# South, resets
# Both resets assert asynchronously and are released through a reset
# synchronizer in each domain. The bound keeps the reset wires within a
# core_clk period, and the release has no hold relation to either clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports reset_*]
set_false_path -hold -from [get_ports reset_*]

# Crossings between core_clk and cfg_clk
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer, at the asynchronous clear of the reset synchronizer that
# gives cfg_clk its view of the core reset, or is held data that a
# synchronized handshake qualifies, so it is bounded to one core_clk period
# and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
