# ----------------------------------------------------------------------------
# tmvp_eco1.tcl : ECO settings on top of the released top's
# ----------------------------------------------------------------------------

# ---- Clock and scan-enable loads --------------------------------------------

# Added loads that one released tree or scan-enable net may take
set lender_loads     2

# ---- Repair -----------------------------------------------------------------

# Setup margin of the added logic, which alone is repaired. Its worst paths,
# the stall count's delta and the crossing into STALL_COUNT, kept 15 to
# 20 ps at margin 0 on the flow's extraction.
set eco_setup_margin 30

# ---- Clock gates ------------------------------------------------------------

# The release's tree step sized its gates, most of them to x2. The ECO builds
# no tree, so added gates take x2 at once: at x1 the clock pins of five or
# six flops saw up to 65 ps of slew at TT, against sign-off's 60 ps.
set eco_gate_master  ICGx2_ASAP7_75t_R
