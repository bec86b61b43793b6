# ----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route and antennas
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# ---- Global route -----------------------------------------------------------

# Without -allow_congestion the route stops here on overflow beyond the free
# tracks. Edges over the adjusted capacity that still have free tracks are
# accepted and reported; the partition ends with none, the top with some.
global_route \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose

# ---- Repair on global routes ------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
stage_report global_route $repair_corners

# ---- Detailed route ---------------------------------------------------------

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# ---- Repair on extracted wires ----------------------------------------------

# Hold lost about 4 ps from global-route estimates to extraction, which the
# margin is there to keep for the flat design.
set routed_repair_args {}
if {[info exists routed_repair_rounds]} {
  set routed_repair_args [list -rounds $routed_repair_rounds]
}
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $hold_margin \
  -hold_args $hold_repair_args \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  {*}$routed_repair_args
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
check_wiring

# A route that does not close is kept beside the stage for inspection
set summary [format "router violations %d, antenna violations %d" $violations $antennas]
if {$violations > 0} {
  set kept [file rootname $::env(DESIGN_OUT)]_violations
  write_db $kept.odb
  write_def $kept.def
  set report [open $report_dir/route.rpt w]
  puts $report $summary
  close $report
  error "$violations router violations are left; see $report_dir/route_drc.rpt and $kept.odb"
}
save_stage

# ---- Report -----------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(DESIGN_OUT)].spef
write_spef $spef
read_spef $spef
stage_report route $repair_corners
set report [open $report_dir/route.rpt a]
puts $report $summary
close $report
puts $summary
