# Layout settings of Hamilton-WRP, by stage

# Floorplan
set site asap7sc7p5t
set bank_macro fakeram_256x128
set mesh_macro fakeram_256x64
set aspect_ratio 1.6
set start_utilization 0.50
set core_margin 2.16
# Core frozen at RTL freeze, as the first full pass sized it from 50%
set frozen_core_size {265.68 166.32}
set layout_grid 2.16
set channel_width 10.0
set macro_halo 1.08
set macro_stack_gap 0.24
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_span 12.0

# Routing layers
# M1 carries only the pins inside cells, and M8 and M9 carry only supply.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}

# Power grid
set supply_volts 0.7
set pad_size 16.0
set pad_pitch 50.0
set m7_strap_pitch 10.8
set m8_strap_width 2.0
set m8_strap_pitch 10.0
set m9_strap_width 1.5
set m9_strap_pitch 5.0
# The drop estimate before placement is rough, so the grid must meet the
# limit with this margin, in percent of the supply.
set drop_margin_pct 0.5

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set chains_by_clock {core_clk 7 cfg_clk 1}
set synchronizer_first_stage sync_stage1
set synchronizer_second_stage sync_stage2
set scan_swap {DFFHQN SDFH}
set scan_group_size 16

# Spare cells
# The mix of one group and its reach are derived in the specification's
# section on spare cells. Every spare and its tie cells are named under
# spare_prefix.
set spare_prefix spare_
set spare_group_mix {
  SDFHx1_ASAP7_75t_L 2
  ICGx2_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12
set spare_reach 30.0
set spare_design_reach 24.0
set spare_bin 3.0
set spare_group_rows 4
# The stock is held at release 1.2's 50 groups, where the cover needs fewer
set spare_min_groups 50

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}

# Timing corners
# Repair sees the slow corner for setup and the fast one for hold. Every
# view and the final report of each corner are written with one corner loaded.
set timing_corners {slow fast}
set setup_margin 10
set hold_margin 15
set shift_hold_margin 5
set hold_buffer_percent 40
# The kit's hold buffers (HB1xp67 to HB4xp67) are barred by the don't-use
# list's *xp* pattern and freed for the hold repairs alone, where they
# take fewer cells than buffers for the same delay (make hold_trial).
set hold_cells {}
foreach size {1 2 3 4} {
  foreach flavour {L SL} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}
# The layout tool's hooks may add options that keep every hold repair to the
# endpoints that miss.
set hold_repair_options {}

# Clock tree
# The plan of the tree and the derivation of each figure are in the
# specification, section Clocking. Clock wires are estimated as M5, where the
# upper levels are routed, in place of the platform's average. The buffers are
# SLVT, which take about 40 ps off the insertion delay at SS against LVT.
set clock_wire_layer M5
set clock_wire_cap 0.17
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_repair_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_sizes {ICGx3 ICGx4 ICGx5 ICGx8DC}
set clock_max_slew 60
# The slew repair aims 5 ps under the limit, for legalization
set clock_repair_slew 55
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_ndr half
set register_clock_pin_cap 0.46
set leaf_gate_max_load 17.0
set leaf_gate_max_wire 50.0
# Own levels behind the root gate (specification, section Clocking)
# Registers on the root gate's net get leaf buffers with a stage gate's load
# and wire. Above the leaf drivers, each level's fan-out sets its count; a
# group on the first three levels that reaches farther from its buffer than
# the level's bound is halved. The root buffer's loads move a share of the
# way toward it. A level's buffer is picked by its group's estimated load in
# fF, and the clock input capacitance of each clock cell is the libraries'
# figure at SS. On 1.7's placement one third-level group reached 61 um, and
# its buffer, of the largest size and pulled toward the root, drove the far
# pins at 77 ps. The third level's bound splits such a group. That left seven
# third-level buffers, so the root buffer takes up to eight, and they move 35%
# of the way toward it, since at 25% the root's net reached 61 ps.
set clock_leaf_max_load 17.0
set clock_leaf_max_wire 50.0
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_level_fanouts {8 8 6 8}
set clock_level_reach {50 60 60}
set clock_root_pull 0.35
set clock_level_buffer_loads {
  BUFx4_ASAP7_75t_SL 15 BUFx6f_ASAP7_75t_SL 22 BUFx8_ASAP7_75t_SL 30 BUFx12_ASAP7_75t_SL 45
  BUFx16f_ASAP7_75t_SL 70 BUFx24_ASAP7_75t_SL inf
}
set clock_input_caps {
  ICGx8DC* 5.94 ICG* 2.20 BUFx4_* 0.54 BUFx6f_* 1.20 BUFx8_* 0.85 BUFx12_* 1.20 BUFx16f_* 2.34 BUFx24_* 2.35
}
# Rounds of the slew repair after the tree, which ends when a round resizes
# nothing
set clock_repair_rounds 8
# Balance by delay (specification, section Clocking)
# The sizes of the slew repair, and those that a buffer or stage gate of the
# tree may take in the balance, each in both Vt, with the largest buffer left
# to the repair. Then the tolerance around the target in ps and the rounds.
# A swap may take its driver's net to 57 ps, 3 ps under the limit, since the
# slew repair of the next round enlarges that driver. The balance never makes
# a stage gate an ICGx8DC, whose clock pin takes 5.7 fF against 2.1 fF and
# whose clock power is about 2.2 uW over an ICGx4's: on 1.7's placement 168
# gates took it, for 0.36 mW, and their pins slowed the first-level nets
# that the next round then chased (run r38). The slew repair may still take
# a gate to it.
set clock_buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set clock_balance_buffers {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
set clock_balance_gates {ICGx2 ICGx3 ICGx4 ICGx5}
set clock_balance_tolerance 1.5
set clock_balance_rounds 4
set clock_balance_driver_slew 57.0
# The routed block's mean arrival read 5 ps over the tree stage's in the
# first trial of the balanced tree on 1.7's placement (run r35)
set clock_balance_offset -5.0
set clock_root_gate_cell ICGx8DC_ASAP7_75t_SL
# Latest core_clk arrival at SS that the tree stage aims at, in ps, and the
# rounds of resizing that it may take. The routed block read 3.5 to 10.3 ps
# under the tree stage in 1.6 and in 1.7's first build, so the aim lies 8 ps
# under the target of 300 ps.
set clock_latest_aim 292.0
set clock_latest_rounds 24
# The layout tool's hooks give the builder's own options for skew, slew, gate
# copies and inverters, and the command that keeps the gates on the clock
# ports' nets as leaves.
set clock_tree_options {}
set clock_leaf_gate_command {}
set root_clock_gate u_root_gate.u_cell
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_clock_pin clk
set macro_clock_lead 35
# Hold into an SRAM follows its lead at FF, which must be no less than 1.7's.
# Two banks led by more than the aim there (28.9 and 27.4 ps at FF, routed),
# and at the least FF to SS ratio of 1.7's leads, 0.52, they need 56 and
# 53 ps at SS.
set macro_clock_lead_aims {u_cache.g_bank[4].u_bank.u_sram.u_macro 56 u_cache.g_bank[6].u_bank.u_sram.u_macro 53}
# The tap is picked for a lead this much over the aim, and its buffer then
# takes the size and Vt that comes nearest the aim
set macro_tap_tuning 8.0
# The smallest is a BUFx4, which the slew repair can still enlarge
set macro_tap_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
# A tap is never taken whose estimate clocks the macro within this many ps of
# its registers, since the estimate of a stub reads up to 7 ps short
set macro_clock_min_lead 10
# A macro's own clock gate stands in place of the buffer beside its pin. At
# SS into the pin's 25 fF with a 40 ps edge, it takes 29 ps against the
# buffer's 37 ps (ICGx4 LVT: 59 ps).
set macro_clock_gate ICGx8DC_ASAP7_75t_SL
set macro_clock_distance_cost 0.2
# A macro taps a net within this distance of its clock pin, in um, where one
# clocks it early enough
set macro_tap_distance 40.0

# Routing
# Global routing keeps back a share of each layer's tracks for the detailed
# router.
set routing_adjustments {M2-M7 0.25}
set route_threads 8

# Fill
# A gap takes the threshold flavour of its neighbours, so both are listed.
set decap_cells {}
set filler_cells {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
# Repair on extracted parasitics aims at the margins of the earlier repairs.
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
set eco_shift_hold_margin $shift_hold_margin
set eco_rounds 2
# The clock may take 45 ps of a register path that ends within 60 ps of
# failing at SS (specification, section Timing budgets). The repair aims
# 5 ps under that, for what the routing of its changes moves, and the SDC's
# setup uncertainty is taken off the timer's skew.
set eco_clock_cost_window 60.0
set eco_clock_cost_aim 40.0
set eco_clock_cost_steps 24
set eco_setup_uncertainty 30.0
set eco_route_threads $route_threads
set eco_route_attempts 3
