# Hamilton-WRP, what every sign-off configuration of the block shares: modes,
# macros, scan, supply pads, constant outputs and crossings

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hamilton_wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamilton_wrp_shift.sdc"]

# Macros, simulated with our own models, since the kit's ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Scan ports in functional mode
# The chains do not shift in this mode, so the ports only need a nominal budget
# against the clock of their chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Supply pads
# The SoC's bumps, 16 um pads on a 50 um pitch for each rail, feed the M9 straps
# under them. The points are written by the power grid stage
# (reports/2_3_power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 16.250, 12.500], ["M9", 11.250, 12.500], ["M9", 6.250, 12.500], ["M9", 16.250, 62.500], ["M9", 11.250, 62.500], ["M9", 6.250, 62.500], ["M9", 16.250, 112.500], ["M9", 11.250, 112.500], ["M9", 6.250, 112.500], ["M9", 16.250, 162.500], ["M9", 11.250, 162.500], ["M9", 6.250, 162.500], ["M9", 66.250, 12.500], ["M9", 61.250, 12.500], ["M9", 56.250, 12.500], ["M9", 66.250, 62.500], ["M9", 61.250, 62.500], ["M9", 56.250, 62.500], ["M9", 66.250, 112.500], ["M9", 61.250, 112.500], ["M9", 56.250, 112.500], ["M9", 66.250, 162.500], ["M9", 61.250, 162.500], ["M9", 56.250, 162.500], ["M9", 116.250, 12.500], ["M9", 111.250, 12.500], ["M9", 106.250, 12.500], ["M9", 116.250, 62.500], ["M9", 111.250, 62.500], ["M9", 106.250, 62.500], ["M9", 116.250, 112.500], ["M9", 111.250, 112.500], ["M9", 106.250, 112.500], ["M9", 116.250, 162.500], ["M9", 111.250, 162.500], ["M9", 106.250, 162.500], ["M9", 166.250, 12.500], ["M9", 161.250, 12.500], ["M9", 156.250, 12.500], ["M9", 166.250, 62.500], ["M9", 161.250, 62.500], ["M9", 156.250, 62.500], ["M9", 166.250, 112.500], ["M9", 161.250, 112.500], ["M9", 156.250, 112.500], ["M9", 166.250, 162.500], ["M9", 161.250, 162.500], ["M9", 156.250, 162.500], ["M9", 216.250, 12.500], ["M9", 211.250, 12.500], ["M9", 206.250, 12.500], ["M9", 216.250, 62.500], ["M9", 211.250, 62.500], ["M9", 206.250, 62.500], ["M9", 216.250, 112.500], ["M9", 211.250, 112.500], ["M9", 206.250, 112.500], ["M9", 216.250, 162.500], ["M9", 211.250, 162.500], ["M9", 206.250, 162.500], ["M9", 266.250, 12.500], ["M9", 261.250, 12.500], ["M9", 256.250, 12.500], ["M9", 266.250, 62.500], ["M9", 261.250, 62.500], ["M9", 256.250, 62.500], ["M9", 266.250, 112.500], ["M9", 261.250, 112.500], ["M9", 256.250, 112.500], ["M9", 266.250, 162.500], ["M9", 261.250, 162.500], ["M9", 256.250, 162.500]]
sources.VSS = [["M9", 43.750, 37.500], ["M9", 38.750, 37.500], ["M9", 33.750, 37.500], ["M9", 43.750, 87.500], ["M9", 38.750, 87.500], ["M9", 33.750, 87.500], ["M9", 43.750, 137.500], ["M9", 38.750, 137.500], ["M9", 33.750, 137.500], ["M9", 93.750, 37.500], ["M9", 88.750, 37.500], ["M9", 83.750, 37.500], ["M9", 93.750, 87.500], ["M9", 88.750, 87.500], ["M9", 83.750, 87.500], ["M9", 93.750, 137.500], ["M9", 88.750, 137.500], ["M9", 83.750, 137.500], ["M9", 143.750, 37.500], ["M9", 138.750, 37.500], ["M9", 133.750, 37.500], ["M9", 143.750, 87.500], ["M9", 138.750, 87.500], ["M9", 133.750, 87.500], ["M9", 143.750, 137.500], ["M9", 138.750, 137.500], ["M9", 133.750, 137.500], ["M9", 193.750, 37.500], ["M9", 188.750, 37.500], ["M9", 183.750, 37.500], ["M9", 193.750, 87.500], ["M9", 188.750, 87.500], ["M9", 183.750, 87.500], ["M9", 193.750, 137.500], ["M9", 188.750, 137.500], ["M9", 183.750, 137.500], ["M9", 243.750, 37.500], ["M9", 238.750, 37.500], ["M9", 233.750, 37.500], ["M9", 243.750, 87.500], ["M9", 238.750, 87.500], ["M9", 233.750, 87.500], ["M9", 243.750, 137.500], ["M9", 238.750, 137.500], ["M9", 233.750, 137.500]]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst"]
reason = "every burst is INCR of 16-byte beats, and AXI4 still needs both fields driven"

# Crossings
[[crossing]]
scheme = "reset"
from = ["reset_core_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "the core reset pin asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_cfg_n"]
to = ["u_cfg_reset_sync.sync_stage1", "u_cfg_reset_sync.sync_stage2"]
reason = "the configuration reset pin asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage2"]
to = ["u_register_port.u_core_running_sync.sync_stage1", "u_register_port.u_core_running_sync.sync_stage2"]
reason = "the register port's view of the core reset asserts with the core's synchronized reset and is released through a reset synchronizer on cfg_clk, so that a frame start sampled after the fall is ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.start_ack", "u_frame_control.status_ack", "u_register_port.start_req", "u_register_port.status_req"]
reason = "the four-phase start and status handshakes, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_fovea_left_x0", "u_register_port.hold_fovea_left_x1", "u_register_port.hold_fovea_left_y0", "u_register_port.hold_fovea_left_y1", "u_register_port.hold_fovea_right_x0", "u_register_port.hold_fovea_right_x1", "u_register_port.hold_fovea_right_y0", "u_register_port.hold_fovea_right_y1", "u_register_port.hold_mesh_left_base", "u_register_port.hold_mesh_right_base", "u_register_port.hold_mesh_stride", "u_register_port.hold_source_base", "u_register_port.hold_source_height", "u_register_port.hold_source_stride", "u_register_port.hold_source_width", "u_register_port.hold_view_height", "u_register_port.hold_view_width"]
reason = "the holding set is loaded at an accepted frame start and stays unchanged until the core has taken it on the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_frame_control.status_axi_error_count", "u_frame_control.status_frame_active", "u_frame_control.status_frame_count"]
reason = "the core loads its status holding register before it raises the acknowledge, and the register port takes it on the synchronized acknowledge"
