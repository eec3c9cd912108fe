# lengths are in um and times in ps, as in the libraries

# design
set design lane_aggregator
set core_clock core_clk
set apb_clock apb_pclk
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set modes {func shift}
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
# synthesis holds SLVT to a trace for leakage, so repair adds none
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_SL}

# floorplan
set core_utilization 0.56
set core_aspect 1.3
set core_margin 1.08
# outline frozen at the first synthesis, which gave 56% of it
set core_width 144.126
set core_height 187.38
set site_name asap7sc7p5t

# macros
set macro_halo 1.08
set macro_channel 8.64
set macro_pair_gap 2.16
set macro_west_margin 1.08
set macro_grid_y 2.16
set macro_pairs {lo sb hi}
set strip_bottom_weight 0.6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layer M5
set pin_corner_space 2.16
set port_buffer BUFx2_ASAP7_75t_R

# power grid
set pdn_pin_layer M9
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 21.6
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 5.4
set m8_offset 1.35
set m9_width 1.6
set m9_pitch 21.6
set m9_offset 5.4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# power
# the specification's power of each macro shape at one access per cycle
set supply_volts 0.7
set macro_power_mw {fakeram_256x64 4.0 fakeram7_256x32 2.5}

# scan
set scan_chain_count 8
set scan_apb_chain 7
# the asynchronously cleared stages of the reset synchronizers have no scan twin
set scan_unscanned {u_core_reset.stage1* u_core_reset.stage2* u_apb_reset.stage1* u_apb_reset.stage2* u_core_reset_flag.stage1* u_core_reset_flag.stage2*}
set scan_band 10.8
set scan_tree_fanout 24
set scan_tree_upper_fanout 6
set scan_buffer BUFx4_ASAP7_75t_R
set scan_upper_buffer BUFx12f_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R

# placement
set place_density 0.62
set place_seed 1

# clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set macro_lane_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead_min 40
set clock_delay_cell HB4xp67_ASAP7_75t_L
set clock_balance_tolerance 10

# timing repair
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set route_adjustment 0.25
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# eco
# the route stage repaired hold to 10 ps on global routes and sign-off read
# 4.6 ps at the fast corner, so detailed routing and extraction took 5.4 ps
# back. The ECO aims for the 10 ps that the block must leave plus that loss,
# rounded up, and fails below the 10 ps on its own extraction.
set eco_setup_margin $setup_margin
set eco_hold_margin 16
set eco_hold_floor 10
set eco_hold_area_limit 0.10
