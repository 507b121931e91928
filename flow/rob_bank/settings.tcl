# outline from synthesis cells (SRAMs excluded) and SRAMs at 56%
set core_utilization 0.56
set first_synthesis_cell_area 3103.1
set row_count 378
set site_count 1642
set core_margin {1.08 1.08 1.08 1.08}

# macros
set sram_master fakeregfile_128x64
set sram_halo 1.5
set sram_pin_keepout 2.5
set window_channel 30.0
set window_channel_density 60

# pins
set pin_edge east
set pin_layer M4
set pin_pitch 0.24

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set top_supply_layer M6

# placement
set place_density 0.62
set place_setup_margin 0
set tie_separation 0.5
set test_tree_fanout 24
set test_tree_buffer BUFx4_ASAP7_75t_L

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_gate ICGx4_ASAP7_75t_L
set sram_clock_lead 30
set cts_setup_margin 10
set cts_hold_margin 15

# routing
set route_layer_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 15
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# scan
set scan_chain_count 16
set scan_chain_limit 400
set sync_first_stage *sync*stage1

# power grid
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_pitch 2.7
set sram_strap_pitch 1.6
