# ----------------------------------------------------------------------------
# place.tcl : legal placement with timing repair
# ----------------------------------------------------------------------------

source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ---- Port buffers -----------------------------------------------------------

buffer_ports -inputs -outputs

# ---- Electrical repair ------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring

# ---- Setup repair at the slow corner ----------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
set report [open $report_dir/place.rpt w]
puts $report [format "%-12s %10s %10s %10s %8s" clock period_ps wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "INF"}]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -group_path_count 1000000 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-12s %10.0f %10s %10.1f %8d" $name [get_property $clock period] \
    [format %.1f $wns] $tns [llength $failing]]
}

# SLVT share, which the specification bounds at each level
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr by_vt $vt
  }
}
set counted [tcl::mathop::+ {*}[dict values $by_vt]]
puts $report ""
puts $report [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f %%)" [dict get $by_vt L] \
  [dict get $by_vt R] [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / $counted}]]
close $report
puts [read [open $report_dir/place.rpt]]
report_design_area

save_stage
