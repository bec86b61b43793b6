# ----------------------------------------------------------------------------
# eco_route.tcl : routes of the nets that the ECO touched
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The global routes of the touched nets come from the placement stage's
# incremental session; nets that still have wires keep them.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO route: $unrouted nets without wires"

# ---- Detailed route ---------------------------------------------------------

detailed_route \
  -output_drc $report_dir/route_drc_eco.rpt \
  -verbose 1

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
check_wiring

set summary [format "router violations %d, antenna violations %d, nets routed %d" $violations $antennas $unrouted]
set report [open $report_dir/eco_route.rpt w]
puts $report $summary
close $report
puts $summary
if {$violations > 0} {
  set kept [file rootname $::env(DESIGN_OUT)]_violations
  write_db $kept.odb
  write_def $kept.def
  error "$violations router violations are left; see $report_dir/route_drc_eco.rpt and $kept.odb"
}
save_stage
