# Layout settings of Hamilton-WRP, by stage

# Floorplan
set site asap7sc7p5t
set bank_macro fakeram_256x128
set mesh_macro fakeram_256x64
set aspect_ratio 1.6
set start_utilization 0.50
set core_margin 2.16
set layout_grid 2.16
set channel_width 10.0
set macro_halo 1.08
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
set top_strap_pitch 14.4
set top_strap_offset 2.0
set top_strap_width 1.6

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set chains_by_clock {core_clk 7 cfg_clk 1}
set synchronizer_first_stage sync_stage1
set synchronizer_second_stage sync_stage2
set scan_swap {DFFHQN SDFH}

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*}
