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

# ---- Scan -------------------------------------------------------------------

set scan_buffer          BUFx4_ASAP7_75t_SL

# ---- Placement --------------------------------------------------------------

set setup_margin         15

# ---- Clock tree -------------------------------------------------------------

set cts_setup_margin     15

# ---- Closing stage ----------------------------------------------------------

set closure_setup_margin 5
set closure_rounds       2
