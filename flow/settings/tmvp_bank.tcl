# ----------------------------------------------------------------------------
# tmvp_bank.tcl : flow settings of the bank partition
# ----------------------------------------------------------------------------

# ---- Libraries --------------------------------------------------------------

set flow_corner     SS
set sram_masters    {fakeram_256x64 fakeram7_128x64}

# DFFHQx4 has no scan twin
set dont_use_cells  {DFFHQx4_ASAP7_75t_*}

# ---- Floorplan --------------------------------------------------------------

# Common period of the M4 (48 nm) and M6 (64 nm) tracks
set track_period         0.192

# Utilization counts standard cells without taps, fill and decap, over the
# core less each SRAM footprint grown by its halo.
set floorplan_style      partition
set partition_master     ""
set utilization_target   0.53
set aspect_ratio         1.5
set aspect_tolerance     0.02
set core_margin          1.08

# The floorplan check holds placement within five points of the target
set utilization_bounds   {0.48 0.58}

# Area that the scan netlist gains in placement repair, tree and hold
# fixing: the partition at RTL freeze held 1.12 times its scan netlist's
# cell area (run K of the RTL freeze record, 1,111.7 of 990.2 um2)
set area_allowance       1.12

# SRAMs from the inner edge in this order: one column on the west long edge
# where the outline is tall enough, else divided between both long edges.
set sram_column          {fakeram_256x64 fakeram_256x64 fakeram7_128x64}
set macro_halo           2.16

# SRAMs of one column stand apart by ten M4 tracks, so that the router can
# enter a pin at the end of one clear of its neighbour's obstruction.
set sram_gap             0.48
set row_halo             2.16
set tap_distance         25

# Hold buffers at the SRAM inputs (about five each, some 70 um2 in all) need
# room beside the pins, so global placement keeps logic out of a strip along
# them that legalization and later repair may still fill.
set sram_pin_strip       2.16

# ---- Pins -------------------------------------------------------------------

# Lookups face the middle channel at the top (inner edge, south), refill,
# staging, drain, picture constants, clock, reset and scan face the strips
# (outer edge, north). No pin stands on a long edge: there the mirrored
# copies at the top face each other across the 1.08 um vertical channel,
# and copies flipped in y put the pins half an M4 pitch off the tracks,
# since 81.0 um is 1687.5 pitches.
set pin_sides {
  {bottom  {lk_* rs_*}}
  {top     {rf_* st_* dr_* pic_* clk_core rst_core_n scan_en scan_in scan_out}}
}
set pin_side_span        12.0

# Pins at every second M5 track left the top's wires no room beside the
# partition's own wires at the edge: two spacing faults at pic_tb_l1[2] of
# both south copies that the router could not clear. Four tracks apart, the
# 245 outer pins need 47 um of the 53.6 um edge.
set pin_min_tracks       4
set pin_hor_layers       {M4 M6}
set pin_ver_layers       {M5}

# ---- Power grid -------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top joins from M7.
set pdn_pin_layers       {M6}
set pdn_rail_width       0.018
set pdn_rail_pitch       0.54

# Straps: layer, width, spacing, pitch, offset
set pdn_straps {
  {M5  0.12   0.072  5.4  0.300}
  {M6  0.288  0.096  5.4  0.513}
}

# Connections: lower, upper, cut pitch
set pdn_connects {
  {M1  M2  ""}
  {M2  M5  ""}
  {M5  M6  ""}
}
set pdn_block_grids      {}

# ---- Scan -------------------------------------------------------------------

# Synchronizer stages stay off the chains.
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude         {*stage1* *stage2*}
set scan_enable_port     scan_en
set scan_chains          {{bank clk_core scan_in scan_out}}
set scan_buffer          BUFx4_ASAP7_75t_R
set scan_fanout          24
set scan_enable_early    {}
set scan_band            8.64

# ---- Placement --------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.62
set setup_margin         0

# ---- Clock tree -------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um average, since the tree is routed on M4 to M6.
set repair_corners       {SS FF}
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_skew       40

# Hold is met with margin at both corners, since the flat design read hold
# inside a block 4 to 6 ps worse than the block alone. Each further
# picosecond costs about 60 buffers here, most of them at the input ports.
set hold_margin          8

# Hold repair pads only the ends under the margin. By default it also padded
# ends that met the margin narrowly, at each of its three passes, which took
# the partition from 644 hold buffers after the tree to 1,082 at the end.
set hold_repair_args     {-hold_missed_only}
set cts_setup_margin     10

# ---- Routing ----------------------------------------------------------------

set route_layer_adjustment 0.25
set route_congestion_iterations 50

# ---- Fill -------------------------------------------------------------------

# Plain fillers alone, in every Vt, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to wires.
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
