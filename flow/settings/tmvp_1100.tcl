# ----------------------------------------------------------------------------
# tmvp_1100.tcl : top level settings at the 1.1 GHz grade
# ----------------------------------------------------------------------------

# The grade is release 1.1's top at a shorter period. Every setting of the
# release holds unless it is set again below.
source flow/settings/tmvp.tcl

# The grade implements the released module under its own name
set level                tmvp

# ---- Floorplan --------------------------------------------------------------

# The release's strips, west, east, north and south, in um: the west and east
# strips are whole steps of 8 sites, the north and south ones of 2 rows
set kept_strips          {55.296 24.624 15.66 15.66}

# Signal pins as the release 1.1 places them, copied from its final layout
set kept_pins            build/tmvp_eco1/final.def

# ---- Scan -------------------------------------------------------------------

# scan_en reaches the clk_fab and clk_cfg scan enables as a crossing from
# clk_core, bounded to one core period with the core clock's mean arrival
# counted at the port, which leaves about 230 ps from the pin to the far
# enables. One tree for each domain behind its own root beside the pin, in
# SLVT, keeps the pin's net short.
set scan_buffer          BUFx6f_ASAP7_75t_SL
set scan_enable_root_buffer BUFx16f_ASAP7_75t_SL

# ---- Scan enable after the tree --------------------------------------------

# Clock gates that the tree builder moved further than this from their scan
# enable buffer take the nearest leaf buffer of their domain
set scan_reattach_distance 20.0

# ---- Placement --------------------------------------------------------------

set setup_margin         15

# ---- Clock tree -------------------------------------------------------------

# SLVT clock buffers take about 30 ps off the mean register arrival, from
# which scan_en's input delay counts, and cost no area
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                          BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer    BUFx16f_ASAP7_75t_SL

set cts_setup_margin     15

# ---- Closing stage ----------------------------------------------------------

set closure_setup_margin 5
set closure_rounds       2
set closure_recover      1
set closure_gate_delay_cell BUFx2_ASAP7_75t_SL
