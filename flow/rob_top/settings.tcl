# outline
set edge_channel 12.0
set middle_channel 12.0
set spine_width 50.0
set core_margin 1.08

# banks
set bank_master rob_bank
set bank_places {
    u_bank0 north west R0
    u_bank1 south west MX
    u_bank2 north east MY
    u_bank3 south east R180
}

# PLL
set pll_master rob_pll
set pll_keepout 5.0
set pll_corridor 8.64
set pll_bottom 5.0
set pll_keepout_layers {M1 M2 M3 M4 M5 M6 M7 M8}

# queue SRAMs
set sram_master fakeregfile_128x64
set crossbar_strip 17.6
set queue_channel 10.0
set middle_band 16.8
set sram_halo 1.5
set sram_pin_keepout 2.5
set endcap_width 0.216
set pin_keepout_density 40

# lane skid buffers
set lane_fence_width 8.64
set lane_fence_height 16.2

# pins
set lane_pitch 0.24
set east_pitch 0.36
set north_pitch 0.48
set south_pitch 0.48

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set top_supply_layer M9

# placement
set place_density 0.55
set place_setup_margin 0
set test_tree_fanout 16
set test_tree_buffer BUFx6f_ASAP7_75t_L
set test_root_buffer BUFx12f_ASAP7_75t_L

# scan
# Bank k owns scan_in and scan_out from k times its chain count on, so the top's chains start after
# the four banks' ports. A product with another bank chain count sets both lines again.
set bank_scan_chains 16
set scan_first_port [expr {4 * $bank_scan_chains}]
set core_scan_chains 10
set apb_scan_chains 1
# the banks whose chains follow the top's own along the south edge, from the spine westward
set scan_bank_order {1 3 0 2}
set scan_chain_limit 400
set sync_first_stage *sync.stage1*

# clock tree
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_limit 12
set clock_balance_window 10
set cts_setup_margin 10
set cts_hold_margin 10

# routing
set route_layer_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 15
set eco_setup_margin 0
set eco_hold_margin 5
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# power grid
set core_strap_pitch 5.4
set bank_strap_pitch 5.4
set m7_strap_width 0.544
set m8_strap_width 2.0
set m8_strap_pitch 8.0
set m9_strap_width 4.0
set m9_strap_pitch 12.0
set pll_strap_width 2.0
set pll_strap_pitch 6.0
set bump_pitch 50.0
set bump_size 16.0
set pll_bump_size 6.0
