# ------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Design and libraries
# ==================================================================

set design_top          capuchin_mmu
set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set threshold_types     {LVT SLVT}
set process_corner      SS

# From the clock tree on, setup is repaired at the slow corner and
# hold at both
set liberty_corners     {slow SS fast FF}

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                              $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters       {fakeram_256x128 fakeregfile_32x46}

set core_clock_port     clk
set axi_clock_port      aclk
set scan_enable_port    scan_en

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# DFFHQx4 has no scan twin, and scan flip-flops, clock gates and
# latches come only from the RTL or the scan swap. The fractional
# drive strengths are left out to ease routing.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set tie_high_cell       {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell        {TIELOx1_ASAP7_75t_L L}

set planned_cells       50000
set slvt_share_limit    0.32

# ==================================================================
# Floorplan
# ==================================================================

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Frozen with the RTL. The core was sized once, at 52% starting
# utilization and 1.5:1, and the die adds a margin of eight rows on
# every side for the pins' wires and the grid's ends.
set die_width           302.616
set die_height          203.310
set core_margin         2.16
set core_utilization    0.52
set core_aspect         1.5
set site_name           asap7sc7p5t

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Way macros of one bank stand in two columns across a channel, and
# banks that face away from each other stand apart by the gap only
set way_macro           fakeram_256x128
set lru_macro           fakeregfile_32x46
set bank_channel        20.0
set bank_gap            1.08
set macro_halo          1.08

# Way W sits in column W mod 2 (0 west) and row W / 2 (0 top)
set way_columns         {0 1 0 1}
set way_rows            {0 0 1 1}

# ------------------------------------------------------------------
# Routing layers and reserved tracks
# ------------------------------------------------------------------

# M1 holds the cells' pins and rails, so signal routes start on M2
set signal_layers       M2-M7
set clock_layers        M4-M7
set reserved_layer      M7
set reserved_share      [expr {1.0 / 12}]

# The block's keep-out on the reserved layer, and so the abstract's
# opening, reach this far past each band: the spacing that M7 asks from
# wide metal and half a wire. A bus on any track whose centre lies in a
# band then keeps that spacing to the abstract's obstruction.
set band_clearance      0.088

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each edge lists its port groups in order, from south to north on the
# west and east edges and from west to east on the south edge. A group
# holds whole ports, and a bus's bits follow in index order. The west
# and east sequences are centred on the street, and the south sequence
# puts the middle of its anchor group on the die's centre line.
set west_pin_groups {
    {ls0_req_valid ls0_req_ready ls0_req_ea ls0_req_priv ls0_req_store}
    {ls0_rsp_valid ls0_rsp_ra ls0_rsp_attr ls0_rsp_fault ls0_rsp_fault_code}
    {ls1_req_valid ls1_req_ready ls1_req_ea ls1_req_priv ls1_req_store}
    {ls1_rsp_valid ls1_rsp_ra ls1_rsp_attr ls1_rsp_fault ls1_rsp_fault_code}
    {mnt_req_valid mnt_req_ready mnt_req_op mnt_req_src mnt_req_data}
    {mnt_ack_valid mnt_ack_src}
}
set east_pin_groups {
    {wk_req_valid wk_req_ready wk_req_data}
    {wk_rsp_valid wk_rsp_ready wk_rsp_id wk_rsp_fault wk_rsp_entry}
}
set south_pin_groups {
    {scan_en scan_in scan_out}
    {rst_n clk aclk aresetn}
    {axi_awvalid axi_awready axi_awaddr}
    {axi_wvalid axi_wready axi_wdata axi_wstrb}
    {axi_bvalid axi_bready axi_bresp}
    {axi_arvalid axi_arready axi_araddr}
    {axi_rvalid axi_rready axi_rdata axi_rresp}
}
set south_anchor_group  1

set side_pin_layer      M6
set south_pin_layer     M5

# A pin takes every fourth track of its layer, so that the chip's router
# can land a via on any pin with a free track on each side of it. Groups
# stand sixteen tracks apart, and no pin takes a track that would run
# into a supply strap at the core's edge.
set pin_pitch_tracks    4
set pin_group_gap       16
set pin_strap_clearance 0.064

# Patterns of each edge for the checks
set west_pins           {ls0_* ls1_* mnt_*}
set east_pins           {wk_*}
set south_pins          {axi_* scan_*}
set centre_pins         {clk rst_n aclk aresetn}
set centre_pin_span     40.0

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set supply_pin_layer    M9

# On M7 the pitch is the largest allowed and the offset is the gap to
# each end of a stretch between bands, so that a pair stands beside
# every band edge. M5's offset is found by the floorplan, clear of the
# macros' pin edges.
#                         layer  width  spacing  pitch  offset
set power_straps {
                         {M5     0.12   0.072    5.4    clear}
                         {M6     0.288  0.096    5.4    0.513}
                         {M7     0.544  0.096    10.8   0.500}
                         {M8     1.6    1.0      10.8   4.000}
                         {M9     1.6    1.0      10.8   4.000}
}

# An LRU macro draws about 7 mA on 11 short M4 stripes, so it gets its
# own dense M5 straps and an M7 stack straight up to M8, both centred
# on the macro
#                         layer  width  spacing  pitch  offset
set lru_straps {
                         {M5     0.312  0.072    1.2    0.448}
                         {M7     0.544  0.096    2.4    1.520}
}

# Vertical straps between the macros' pin layer and the reserved layer
# stand at least this far from every macro signal pin
set macro_pin_clearance 0.2

# Vias from M6 up need wider cut pitches than the grid generator
# picks, or the kit's via spacing rules fail
set via_cut_pitch {
                         {M6 M7  0.078}
                         {M8 M9  0.114}
}

# ==================================================================
# Scan
# ==================================================================

# Both cells of a pair store QN, so the scan twin keeps the polarity
set scan_twins {
                         DFFHQNx1 SDFHx1
                         DFFHQNx2 SDFHx2
                         DFFHQNx3 SDFHx3
}
set clock_gate_cells    {ICGx1_ASAP7_75t_L}

# Chains 0 to 14 hold the core clock domain, chain 15 the AXI clock
set core_chains         15
set axi_chain           15
set chain_balance       0.10
set chain_band_height   4.32

set enable_buffer       BUFx4_ASAP7_75t_L
set enable_root_buffer  BUFx12f_ASAP7_75t_L
set enable_fanout       32
set scan_output_buffer  BUFx2_ASAP7_75t_L

# ==================================================================
# Placement
# ==================================================================

set place_density       0.60
set place_setup_margin  0

# Bank logic in the street and the channel ends, percent of the rows
set bank_logic_density  60
set channel_end_reach   15.0

# ==================================================================
# Clock tree
# ==================================================================

# The tree runs from the clock pin at the middle of the south edge up
# the central column to the die's centre and branches from there. The
# tree builder picks its own buffers and sink clusters, which measured
# better than every variant of buffer list, cluster size and skew limit
# tried, and the upper half of its levels get double spacing.
set clock_wire_layer    M5
set tree_options        {-apply_ndr half}

# Core clock at the slow corner on estimated wires: mean insertion at
# the registers, and spread of arrivals over registers and macros
set clock_insertion_budget 320
set clock_spread_budget    45

# Macro clock pins stand within this many ps of the registers' mean
set macro_clock_offset_limit 30

# The AXI clock's root waits for the core clock behind a chain of these
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_delay_limit   24

# Setup repair target after the tree
set setup_margin        0
set hold_margin         5

# ==================================================================
# Routing
# ==================================================================

set route_setup_margin  10

# Detailed routing starts within this setup slack and stops after this
# many passes, so that a route that does not converge ends the stage
set route_start_slack   -20
set route_iterations    32

# Decap cells fill the larger gaps and fillers the rest, each in the
# threshold type of the cells beside it
set fill_cells {
    DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
}

# ==================================================================
# Repair on the routed design
# ==================================================================

set eco_rounds          3
set eco_setup_margin    0
set eco_hold_margin     5

# ==================================================================
# Final views
# ==================================================================

# Resistance of the top supply layers, as the extraction rules give it
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ==================================================================
# Speed grades
# ==================================================================

# A speed grade's settings file overrides the values above that its
# period asks to change, and says why for each (grade.mk names it)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
