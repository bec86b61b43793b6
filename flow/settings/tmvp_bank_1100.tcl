# ----------------------------------------------------------------------------
# tmvp_bank_1100.tcl : bank partition settings at the 1.1 GHz grade
# ----------------------------------------------------------------------------

# The grade is release 1.1's partition at a shorter period. Every setting of
# the release holds unless it is set again below.
source flow/settings/tmvp_bank.tcl

# The grade implements the released module under its own name
set level                tmvp_bank

# ---- Floorplan --------------------------------------------------------------

# The release's core in grid steps of 8 sites and 2 rows (52.704 x 79.380 um),
# so that outline, macros, pins and grid are the release's
set kept_core            [list [expr {122 * (8 * 0.054)}] [expr {147 * (2 * 0.27)}]]

# Signal pins as the release places them, copied from its final layout
set kept_pins            build/tmvp_bank/final.def

# ---- Scan enable after the tree --------------------------------------------

# Clock gates that the tree builder moved further than this from their scan
# enable buffer take the nearest leaf buffer of their domain
set scan_reattach_distance 20.0

# ---- Placement --------------------------------------------------------------

set setup_margin         0

# ---- Clock tree -------------------------------------------------------------

set cts_setup_margin     0

# ---- Closing stage ----------------------------------------------------------

set closure_setup_margin 0
set closure_rounds       2
set closure_recover      1
set closure_gate_delay_cell BUFx2_ASAP7_75t_SL
