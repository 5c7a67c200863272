# ----------------------------------------------------------------------------
# settings.tcl : engine layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25.0
set signal_layers    M2-M7
set clock_layers     M4-M7
set ram_master       fakeram7_256x256
set delay_masters    {fakeregfile_128x64 fakeregfile_64x64}

# Corners by name, each with the Liberty flavour tag of its files
set corners          {ss SS ff FF}
# Hand-off Liberty views, one session each
set view_corners     {ss SS tt TT ff FF}
set corner_vts       {L SL}

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
# The core is sized from the synthesized cell area. Scan growth is counted
# exactly from the flops that the swap will replace. The growth factor is
# half of the repair, clock tree and hold buffers expected up to routing
# (about 11%), so that utilization stays within 2% of the target from the
# floorplan to the routed block.
set utilization      0.62
set aspect_ratio     1.8
set growth_factor    1.06
set core_margin      1.08
# The die width is a whole number of this grid, so that a copy abutted on
# the east keeps the sites and the M1 to M7 tracks of the one to its west
set abutment_grid    1.728
# Outline frozen at RTL freeze, which later releases keep so that the chip
# takes them in place. The derivation above is still reported against it.
set frozen_die       {368.064 204.660}

# ----------------------------------------------------------------------------
# Floorplan: regions, west to east
# ----------------------------------------------------------------------------
# Widths in um: the row region from the west core edge, the stripe buffer
# from the east one, and the column region takes what lies between
set row_region_width     100.0
set stripe_region_width  165.0

# Unit boxes as fractions of the core height, with instance patterns; a
# name given twice makes a region of two boxes. Marks: row, stripe, centre,
# east; numbers count from the west edge.
#
# The placer keeps every cell that is no member out of a region, also the
# repeaters of nets that cross it. So the target stream crosses the die in a
# corridor at mid-height that no region covers, and the stripe buffer, whose
# macros leave only channels, has no region either.
# Members that begin with @ are the registers at the stream inputs and
# outputs, found by connection.
#   name          x from     x to       y from  y to   members
set unit_regions {
    stream_in     0          4          0.52    0.64   {@stream_in}
    tap           4          20         0.52    0.64   {u_tap.*}
    stream        0          12         0.16    0.52   {u_random_l0.*}
    stream        0          12         0.64    1.00   {u_random_l1.*}
    writer        0          row        0.00    0.16   {u_corner_turn.u_writer.* u_row_shift_l*}
    row_lane0     12         row        0.16    0.52   {u_row_fft_l0.*}
    row_lane1     12         row        0.64    1.00   {u_row_fft_l1.*}
    column        row        stripe     0.14    0.52   {u_corner_turn.u_col_fft_l0.* u_corner_turn.u_threshold_l0.*}
    column        row        stripe     0.64    1.00   {u_corner_turn.u_col_fft_l1.* u_corner_turn.u_threshold_l1.*}
    registers     centre-18  centre+18  0.00    0.12   {u_registers.* u_config_sync.* u_reset_*}
    reader        stripe     east       0.00    0.07   {u_corner_turn.u_reader.*}
    stream_out    east-4     east       0.52    0.64   {@stream_out}
}

# ----------------------------------------------------------------------------
# Floorplan: macros
# ----------------------------------------------------------------------------
# Stripe buffer columns from the west: a mirrored macro, a pin channel, a
# plain macro, the bank-selection gap, and the second pair alike.
set stripe_west_gap      2.0
set stripe_channel       10.0
set stripe_middle        6.0
set stripe_south_strip   14.0
set stripe_row_gap       2.0

# Two-port macros stand in one column per region, lane 0 south of lane 1
set row_macro_x          22.0
set column_macro_x       14.0
set delay_macro_gap      6.0
set delay_macro_centres  {0.34 0.82}

set macro_halo           1.0
# Supply vias on the macros' pin layer stay this far from their pins
set macro_pin_layer      M4
set macro_pin_strip      0.3
set pin_strip_width      2.0

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set stream_pin_pitch     0.384
set pin_track_offset     0.012
set stream_pin_height    0.58
set pin_corner_keepout   4.0
# Pins on the south and north edges stand at least six tracks apart, so
# that the level above reaches each one on its own layer without jogs
set pin_min_tracks       6

# Edge spans in um along the south and north edges
#   group        edge    from            to
set pin_spans {
    ctw          bottom  4               row+10
    ctr          bottom  stripe+4        east-4
    centre       bottom  centre-20       centre+20
    holo         top     row+4           stripe-4
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_pitch   5.4
set m6_strap_width   0.288
set m6_strap_pitch   5.4
set m7_strap_width   0.544
# M7 pairs repeat at the largest pitch up to this one that puts a pair over
# the centre of every two-port macro column
set m7_strap_pitch   10.8
set m6_m7_cut_pitch  {0.34 0.08}

# Two-port macros: one wide M5 pair at the centre, M6 over every other rail pair
set delay_m5_width   0.504
set delay_m5_spacing 0.096
set delay_m6_width   0.416
set delay_m6_pitch   3.072

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable      scan_en
set core_chains      16
set core_clock       clk
set register_clock   cfg_clk
set scan_buffer      BUFx4_ASAP7_75t_L
set scan_fanout      20
set async_inputs     {rst_n cfg_rst_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set tree_limit       200
set tree_buffer      BUFx4_ASAP7_75t_L
set tree_fanout      16
set setup_margin     0.0
set path_report      20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Trunks route on M5 to M7, and every clock wire is estimated there
set cts_clock_layers M5-M7
set cts_wire_layers  {M6 M5}
set cts_root_buffer  BUFx24_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew     40
set cts_max_slew     60
set hold_margin      10

# Limits of the tree in ps: insertion at SS, skew of the flops, skew between
# the west and east stream registers, and clock pin slew at TT
set clock_limits {
    insertion    380
    skew         60
    stream_skew  20
    slew         60
}
set stream_west      {u_tap.west_*}
set stream_east      {u_tap.tgt_out_*}
# The tree stage resizes the stream registers' leaves while the two groups'
# mean arrivals at SS, estimated from placement, stand further apart than
# this, in ps. Routed, the gap came out about 8 ps wider than estimated.
set stream_balance    3.0
set stream_leaf_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back from the global router, by layer. Usage is about 13%,
# and the one hot spot is the mouth of the middle stripe channel, where the
# reader's response bits enter. At 0.20 thirteen gcell edges there went over
# the derated capacity by a track or two while every edge had free tracks.
# Since an M7 supply pair stands in that channel, 0.10 on the upright layers
# left two edges over by one, so those take 0.05.
set route_adjustments {
    M2  0.10
    M3  0.05
    M4  0.10
    M5  0.05
    M6  0.10
    M7  0.05
}
set route_threads    8

# Hold margin on extracted wires, for the few ps that timing at the level
# above loses against the block alone
set route_hold_margin 5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each Vt has fillers of its own implant
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
