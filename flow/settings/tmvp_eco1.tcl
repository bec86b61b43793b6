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
