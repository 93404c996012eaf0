# DESIGN
set design blondin_sr
set threads 8
set macro_masters {fakeram7_2048x39 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# FLOORPLAN
set core_utilization 52.0            ;# percent, cells with scan flops plus macros
set core_aspect 0.75                 ;# height over width
set core_size {308.772 231.66}       ;# um, fixed at RTL freeze
set core_margin 2.16                 ;# die edge to core, eight rows
set site_width 0.054
set row_height 0.27

# Strips from the west edge inwards and from the east edge inwards, with the
# side their pins face. Each pattern names exactly one SRAM by its owner unit.
set west_strips {
    {*row_store*rows0*      east}
    {*row_store*rows1*      west}
    {*feature_store*f1a*    east}
    {*feature_store*f1b*    west}
}
set east_strips {
    {*output_store*odd*     west}
    {*output_store*even*    east}
    {*feature_store*f2b*    west}
    {*feature_store*f2a*    east}
}
set weight_west {*weight_store*w0*}  ;# lanes 0 to 31
set weight_east {*weight_store*w1*}  ;# lanes 32 to 55
set channel_width 12.96              ;# between facing strips
set weight_channel_min 20.0          ;# between the weight SRAMs' pin edges
set macro_halo 1.08                  ;# rows cut beside every macro edge

# PINS
set pin_layer_side M4                ;# west and east edges
set pin_layer_south M5
set south_band_pins {vin_* vout_*}   ;# kept below the strips

# CLOCK ENTRY
set root_gates {u_gate_net.u_icg u_gate_video.u_icg u_gate_wt.u_icg}  ;# bank gates are placed with their flops
set gate_spacing 4.32                ;# between root clock gates, um
set gate_rows 4                      ;# rows between the core edge and the gates
set gate_sites {u_gate_wt.u_icg {157.0 182.0}}  ;# below the weight SRAMs' channel, um

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}        ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set bump_pitch 50.0                      ;# per rail, VSS offset by half in x and y
set bump_offset {16.886 3.33}            ;# first VDD bump from the core corner, centred
set bump_pad 16.0                        ;# pad width that feeds the M9 straps below it
set m8_strap {2.0 1.0 6.0 0.5}           ;# width spacing pitch offset, VDD and VSS alternate
set m9_bundle {6 1.8 2.2}                ;# straps, width, spacing under each bump column
set sram_strap {0.12 0.072 2.16 0.54}    ;# M5 over the SRAMs' M4 pins

# SCAN
set scan_chains 16                   ;# chain 0 is the pclk domain
set scan_async_ports {rst_n presetn}
set scan_cone_depth 6                ;# logic levels searched for a crossing

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    BUFx24_ASAP7_75t_R}
set clock_gate_sizes {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}  ;# open to the tree builder alone
set clock_max_skew 45                ;# ps, port registers stay within the 42 ps window of sign-off
set lead_buffer BUFx16f_ASAP7_75t_L
set lead_spacing 90.0                ;# um between repeaters of a lead branch
set lead_share_distance 30.0         ;# SRAM clock pins this close share one lead branch

# TIMING REPAIR
set setup_margin 40                  ;# ps at 701.46 ps, the shift bar of 35 ps and 5 ps for extraction
set hold_margin 15                   ;# ps, at FF
set eco_hold_margin 10               ;# ps, repairs only what the routed stage left

# ROUTING
set routing_adjustment 0.25          ;# global route capacity held back on M2 to M7
# Rows take the implant of the cells beside them, so every threshold has its
# own fillers.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
