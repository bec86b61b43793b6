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
# taken first by swaps alone. The hold that a swap costs at the fast corner
# is repaired with the rest below.
repair_timing -setup -setup_margin $closure_setup_margin -sequence vt_swap -match_cell_footprint

# ---- Clock gates that miss their enable ------------------------------------

# A clock gate takes its clock a tree's depth before its registers, so an
# enable that comes late from a port can miss at the gate while every path
# into the registers behind it meets. Such a gate takes its clock one delay
# buffer later, and the repair below takes up what that costs behind it.
global_route -start_incremental -allow_congestion
set gate_delays 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1 -scenes [lindex $repair_corners 0]] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]] || [get_property $pin name] ni {ENA SE}} {
    continue
  }
  set gate [$block findInst [get_full_name $cell]]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $closure_gate_delay_cell -load_pins [get_pins [get_full_name $cell]/CLK] \
    -buffer_name gate_delay -net_name gate_delay -location [list [microns $x] [microns $y]]
  incr gate_delays
}
puts "closure: $gate_delays clock gates take their clock one buffer later"
if {$gate_delays > 0} {
  detailed_placement
}
global_route -end_incremental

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
