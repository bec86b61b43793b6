# ----------------------------------------------------------------------------
# closure.tcl : last setup and hold misses mended on the routed database
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The route stage's extraction, from the same database
read_spef [file rootname $::env(DESIGN_IN)].spef
stage_report closure_before $repair_corners

# ---- Threshold swaps --------------------------------------------------------

# A cell and its other threshold flavours share one footprint, so a swap
# changes neither placement nor wiring. Setup misses at the slow corner are
# taken first by swaps alone, and each swap is timed at both corners, so
# that no hold end at the fast corner is given up for it.
repair_timing -setup -setup_margin $closure_setup_margin -sequence vt_swap -match_cell_footprint

# ---- Remaining misses and area ----------------------------------------------

# What swaps cannot close is repaired with sizing and buffering on extracted
# wires, and the touched nets are routed again. Where setup has slack to
# spare, the first round gives it back as area, which the kept outline needs.
set recover_args {}
if {$closure_recover} {
  set recover_args -recover
}
repair_routed_timing \
  -rounds $closure_rounds \
  -setup_margin $closure_setup_margin \
  -hold_margin $hold_margin \
  -hold_args $hold_repair_args \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  {*}$recover_args
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations router violations are left after the closing repair"
}
save_stage

# ---- Report -----------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(DESIGN_OUT)].spef
write_spef $spef
read_spef $spef
stage_report closure $repair_corners
