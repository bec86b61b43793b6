# ----------------------------------------------------------------------------
# tmvp_1100_eco2.tcl : ECO 2 settings on top of the start top's
# ----------------------------------------------------------------------------

# ---- Clock and scan-enable loads --------------------------------------------

# Added loads that one released tree or scan-enable net may take
set lender_loads     2

# ---- Repair -----------------------------------------------------------------

# The added logic is repaired on the global route alone. Placement estimates
# read the routed top about 60 ps late everywhere, so a repair on them
# buffered paths of the new start condition that met timing once routed.
set eco_repair_setup    0
set eco_repair_on_route 1
set eco_setup_margin    0

# ---- Clock gates ------------------------------------------------------------

# Added gates take x2 at once, as in ECO 1, since the ECO builds no tree
set eco_gate_master  ICGx2_ASAP7_75t_R
