# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3 > $report_dir/global_place.rpt
report_tns -digits 1 >> $report_dir/global_place.rpt
puts [read [open $report_dir/global_place.rpt]]

save_stage
