# ----------------------------------------------------------------------------
# endpoint_classes.tcl : failing endpoints sorted by path class
# ----------------------------------------------------------------------------

set check_name endpoint_classes
source [file join [file dirname [info script]] checks load_flat.tcl]

set delay    [check_env CLASS_DELAY max]
set limit_ps [check_env CLASS_SLACK_PS 0]

# ============================================================================
# Classes
# ============================================================================

# The first class whose rule matches takes the path. Names are flat: a
# partition's cells stand under u_bankN/.
proc in_partition {name} {
  return [regexp {^u_bank[0-3]/} $name]
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock   [get_name [get_property $path endpoint_clock]]
  if {$start eq "scan_en"} {
    return scan_enable
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[regexp {u_reset_sync} $start]} {
    return reset
  }
  if {[regexp {root_gate|u_root} $end]} {
    return root_gate_enable
  }
  if {[in_partition $start] != [in_partition $end] && $::partition ne "none"} {
    return lane_crossing
  }
  if {[regexp {u_macro|fakeram} $start] || [regexp {u_macro/|fakeram} $end]} {
    return sram
  }
  if {[regexp {scaler} $start] || [regexp {scaler} $end]} {
    return scaler
  }
  if {$start_clock eq "clk_fab" || [regexp {^axi_} $start] || [regexp {^axi_} $end]} {
    return axi
  }
  if {[regexp {^(lk_|wb_|cfg_|rst_|scan_)} $start] || [regexp {^(lk_|wb_|cfg_|rst_|scan_)} $end]} {
    return port
  }
  if {[regexp {^(lk_|rs_|rf_|st_|dr_|pic_)} $start] || [regexp {^(lk_|rs_|rf_|st_|dr_|pic_)} $end]} {
    return port
  }
  return other
}

# ============================================================================
# Endpoints
# ============================================================================

set paths [find_timing_paths -path_delay $delay -slack_max [expr {$limit_ps}] \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set by_class [dict create]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $by_class $class]} {
    dict set by_class $class [list 0 $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $by_class $class] count worst start end
  dict set by_class $class [list [expr {$count + 1}] $worst $start $end]
}

set lines {}
lappend lines [format "%-6s %-3s %-5s %-18s %8s %10s  %s" mode cor check class endpoints worst_ps "worst path"]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set mode  [check_env CHECK_MODE func]
foreach class [lsort [dict keys $by_class]] {
  lassign [dict get $by_class $class] count worst start end
  lappend lines [format "%-6s %-3s %-5s %-18s %8d %10.1f  %s -> %s" $mode $corner $check $class $count $worst $start $end]
}
lappend lines [format "%-6s %-3s %-5s %-18s %8d" $mode $corner $check all [llength $paths]]
foreach line $lines {
  puts $line
}
if {[info exists ::env(CHECK_RESULT)]} {
  set channel [open $::env(CHECK_RESULT) w]
  puts $channel [join $lines "\n"]
  close $channel
}
puts "DONE $check_name: [llength $paths] endpoints under $limit_ps ps, parasitics $parasitics"
