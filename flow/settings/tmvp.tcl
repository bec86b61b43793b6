# ----------------------------------------------------------------------------
# tmvp.tcl : flow settings of the top level
# ----------------------------------------------------------------------------

# ---- Libraries --------------------------------------------------------------

set flow_corner     SS
set sram_masters    {fakeram_256x64}

# DFFHQx4 has no scan twin
set dont_use_cells  {DFFHQx4_ASAP7_75t_*}

# ---- Floorplan --------------------------------------------------------------

# Common period of the M4 (48 nm) and M6 (64 nm) tracks
set track_period         0.192

set floorplan_style      top
set partition_master     tmvp_bank
set utilization_target   0.52

# The routed top held 1.25 times the cell area of its scan netlist (run T10
# of the outline closure record, 9,050.3 of 7,220.4 um2): timing repair on
# the router and engine paths, the clock tree and the hold buffers.
set area_allowance       1.25
set core_margin          2.16
set macro_halo           2.16
set tap_distance         25

# The floorplan check holds placement within five points of the target
set utilization_bounds   {0.47 0.57}

# Partitions by name order, mirrored so that every lookup edge faces the
# middle channel and every SRAM column the west or east die edge.
set partition_slots {
  {NW  R0}
  {NE  MY}
  {SW  MX}
  {SE  R180}
}

# The columns nearly abut. A gap of 1.08 um puts the pins of mirrored copies
# on the same tracks as those of the others, and leaves no row between them.
set vertical_channel     1.08

# The middle channel is kept free of cells, so that all its tracks carry the
# lookup and response wires of the four banks.
set middle_channel_free  1

# The narrow channel between the east partition column and the engine SRAMs
# takes no cells either: its rails had no strap of their own, and the IR drop
# there reached 2.0% (run T7).
set sram_channel_free    1
set partition_halo       0.54
set row_halo             0.54
set channel_limit        12.0

# Share of the horizontal tracks that channels and strips give to signals:
# M2 loses most to cell pins and rails, M6 some to straps.
set horizontal_tracks {
  {M2  0.036  0.25}
  {M4  0.048  0.70}
  {M6  0.064  0.60}
}

# Logic of each strip by instance prefix, sized at the utilization target
set strip_logic {
  {west   {u_router*}}
  {north  {u_packer*}}
  {east   {u_engine* u_axi*}}
  {south  {u_regfile* u_cfg* u_ctrl* u_reset*}}
}
set strip_minimum        5.4

# The router's own logic spills into the north and south strips, so they are
# sized to fill only part of their tracks at the busiest cut.
set strip_track_use      0.70

# The engine's two SRAMs stand on the east edge across the middle channel,
# pins facing west, so that refill and drain reach both rows of banks.
set sram_pin_strip       2.16

# The engine SRAMs stand apart by ten M4 tracks, so that the router can
# enter a pin at the end of one clear of its neighbour's obstruction.
set sram_gap             0.48

# ---- Pins -------------------------------------------------------------------

# On the south edge the floorplan puts the core clock and reset at the
# vertical channel, scan to the west of it and the register port to the east.
# scan_en stands on the east edge beside the fabric domain, whose scan
# enables it reaches as a crossing from clk_core with the least time.
set pin_sides {
  {left    {lk_*}}
  {top     {wb_*}}
  {right   {axi_* clk_fab rst_fab_n scan_en}}
  {bottom  {cfg_* scan_in* scan_out* scan_mode clk_core rst_core_n clk_cfg rst_cfg_n}}
}
set pin_min_tracks       2
set pin_hor_layers       {M4 M6}
set pin_ver_layers       {M5 M7}

# ---- Power grid -------------------------------------------------------------

# M8 and M9 carry power alone, and M9 straps are the supply pins of the top.
set pdn_pin_layers       {M9}
set pdn_rail_width       0.018
set pdn_rail_pitch       0.54

# Straps: layer, width, spacing, pitch, offset
set pdn_straps {
  {M5  0.12   0.072  5.4   0.300}
  {M6  0.288  0.096  5.4   0.513}
  {M7  0.544  0.544  10.8  1.000}
  {M8  1.6    1.6    21.6  2.000}
  {M9  1.6    1.6    21.6  2.000}
}

# Connections: lower, upper, cut pitch. V6 cuts need 45 nm of space and V8
# cuts 57 nm, more than pdngen leaves by default.
set pdn_connects {
  {M1  M2  ""}
  {M2  M5  ""}
  {M5  M6  ""}
  {M6  M7  {0.078 0.078}}
  {M7  M8  ""}
  {M8  M9  {0.114 0.114}}
}

# The partitions' M6 supply straps are joined from the M7 straps above them
# (cells, lower, upper, cut pitch, halo). The core straps stop half a micron
# short of the partitions: ending at their edge, M5 straps left spacing
# faults with the wires into the pins beside them.
set pdn_block_grids {
  {tmvp_bank  M6  M7  {0.078 0.078}  0.5}
}

# ---- Scan -------------------------------------------------------------------

# Chains 0 to 3 run inside the partitions. The core logic takes two chains,
# the fabric and configuration domains one each.
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude         {*stage1* *stage2*}
set scan_enable_port     scan_en
set scan_chains {
  {core_a  clk_core  scan_in[4]  scan_out[4]}
  {core_b  clk_core  scan_in[5]  scan_out[5]}
  {fabric  clk_fab   scan_in[6]  scan_out[6]}
  {config  clk_cfg   scan_in[7]  scan_out[7]}
}
set scan_buffer          BUFx4_ASAP7_75t_R
set scan_fanout          24

# The instantiated root and coarse gates take the clock 100 to 180 ps
# before the flops, so their test enables leave scan_en on a tree of their
# own (scan_en to u_root_gate1 missed by 105 ps on the core tree, run T5).
set scan_enable_early    {*/u_icg}
set scan_band            8.64

# ---- Placement --------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7
set place_density        0.60
set setup_margin         0

# ---- Clock tree -------------------------------------------------------------

set repair_corners       {SS FF}
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew       40
set hold_margin          8

# Hold repair pads only the ends under the margin. By default it also padded
# ends that met the margin narrowly, at each of its three passes, which took
# the partition from 644 hold buffers after the tree to 1,082 at the end.
set hold_repair_args     {-hold_missed_only}
set cts_setup_margin     10

# ---- Routing ----------------------------------------------------------------

set route_layer_adjustment 0.25
set route_congestion_iterations 100

# The setup misses left behind the tree are all on scan_en into the clk_fab
# scan flops, under the crossing bound of the constraints, and no repair
# closes them, so one round of repair on extracted wires serves hold.
set routed_repair_rounds 1

# ---- Fill -------------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
