# ----------------------------------------------------------------------------
# reports.tcl : clock tree queries and stage figures
# ----------------------------------------------------------------------------

source scripts/utilization.tcl

# ---- Clock tree -------------------------------------------------------------

# Clock pins of flops, without clock gates and macros
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::sram_masters || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Late rising arrivals at the register clock pins; falling-edge and
# untimed pins read as infinite and are left out.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [register_clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend arrivals $value
    }
  }
  return $arrivals
}

# ---- Stage figures ----------------------------------------------------------

proc slack_figures {delay scene} {
  set worst [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list INF 0.0 0]
  }
  set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] $tns [llength $failing]]
}

proc stage_report {stage corners} {
  set lines {}
  lappend lines [format "%-8s %-6s %10s %10s %8s" corner check wns_ps tns_ps failing]
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      lassign [slack_figures $delay $corner] wns tns failing
      lappend lines [format "%-8s %-6s %10s %10.1f %8d" $corner $check $wns $tns $failing]
    }
  }

  # Clock arrivals, late at the first corner
  lappend lines ""
  set arrivals [register_arrivals]
  if {[llength $arrivals] > 0} {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "register clock pins %d: arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
      [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL"} {
        continue
      }
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
      set arrival [get_property $pin arrival_max_rise]
      lappend lines [format "  macro %-40s %.1f ps (%+.1f ps from the mean)" [$inst getName] $arrival \
        [expr {$arrival - $mean}]]
    }
  }

  # Cells, hold buffers and Vt
  set figures [utilization_figures $::block]
  set hold_count 0
  set hold_area 0.0
  set by_vt [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict incr by_vt $vt
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set counted [tcl::mathop::+ {*}[dict values $by_vt]]
  lappend lines ""
  lappend lines [format "standard cells %d, area %.1f um2, utilization %.1f %%" [dict get $figures cells] \
    [dict get $figures cell_area] [expr {100 * [dict get $figures utilization]}]]
  lappend lines [format "hold buffers %d, %.1f um2, %.2f %% of cell area" $hold_count $hold_area \
    [expr {100 * $hold_area / [dict get $figures cell_area]}]]
  lappend lines [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f %%)" [dict get $by_vt L] \
    [dict get $by_vt R] [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / $counted}]]

  set report [open $::report_dir/$stage.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
  report_clock_skew -digits 1
}
