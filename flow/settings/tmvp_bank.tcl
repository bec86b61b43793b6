# ----------------------------------------------------------------------------
# tmvp_bank.tcl : flow settings of the bank partition
# ----------------------------------------------------------------------------

# ---- Libraries --------------------------------------------------------------

set flow_corner     SS
set sram_masters    {fakeram_256x64 fakeram7_128x64}

# DFFHQx4 has no scan twin
set dont_use_cells  {DFFHQx4_ASAP7_75t_*}

# ---- Floorplan --------------------------------------------------------------

# Utilization counts standard cells without taps, fill and decap, over the
# core less each SRAM footprint grown by its halo.
set floorplan_style      partition
set partition_master     ""
set utilization_target   0.53
set aspect_ratio         1.5
set core_margin          1.08

# The floorplan check holds placement within five points of the target
set utilization_bounds   {0.48 0.58}

# Area that the scan netlist gains in placement repair, tree and hold fixing
set area_allowance       1.06

# SRAMs from the inner edge in this order: one column on the west long edge
# where the outline is tall enough, else divided between both long edges.
set sram_column          {fakeram_256x64 fakeram_256x64 fakeram7_128x64}
set macro_halo           2.16
set row_halo             2.16
set tap_distance         25

# Hold buffers at the SRAM inputs (about five each, some 70 um2 in all) need
# room beside the pins, so global placement keeps logic out of a strip along
# them that legalization and later repair may still fill.
set sram_pin_strip       2.16

# ---- Pins -------------------------------------------------------------------

# Lookups face the middle channel at the top (inner edge, south), refill,
# staging, drain and picture constants face the strips (outer edge, north).
# Clock, reset and scan sit midway up the east edge, nearest the sinks and
# facing the vertical channel where the top's clock spine runs.
set pin_sides {
  {bottom  {lk_* rs_*}}
  {top     {rf_* st_* dr_* pic_*}}
  {right   {clk_core rst_core_n scan_en scan_in scan_out}}
}
set pin_side_span        12.0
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
set scan_band            8.64

# ---- Placement --------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.62
set setup_margin         0
