# ----------------------------------------------------------------------------
# cts.tcl : clock tree, timing repair at both corners
# ----------------------------------------------------------------------------

set load_repair_corners 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ---- Tree -------------------------------------------------------------------

# The SRAM clock pins stay on the net. The router's tree builder balances
# them with the registers (within 8 ps of the mean at the slow corner). Taken
# off before the tree and hung on its nearest ungated net after it, they came
# 25 to 50 ps late and slowed the registers on those nets.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ---- Constraints behind the tree --------------------------------------------

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Repair -----------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
stage_report cts $repair_corners
save_stage
