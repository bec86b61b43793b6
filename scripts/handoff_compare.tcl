# ----------------------------------------------------------------------------
# handoff_compare.tcl : port slack of the hand-off views or flat design
# ----------------------------------------------------------------------------

set check_name handoff_compare

proc compare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    compare_fail "$name is not set"
  }
  return $::env($name)
}

proc compare_fail {message} {
  puts "FAIL $::check_name: $message"
  if {[info exists ::env(CHECK_RESULT)]} {
    set channel [open $::env(CHECK_RESULT) w]
    puts $channel "verdict FAIL"
    puts $channel "note $message"
    close $channel
  }
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    compare_fail "missing $path"
  }
  return $path
}

if {[info exists ::env(CHECK_RESULT)]} {
  file delete -force $::env(CHECK_RESULT)
}

set side   [compare_env COMPARE_SIDE]
set corner [compare_env CHECK_CORNER]
set top    [compare_env CHECK_TOP]

# The views hold no register, so at_mean_arrival finds no reference pin there
# and the SDC times each port from the clock edge at the port. The flat
# design is read the same way, or every port would differ by the mean clock
# arrival, which a view cannot carry.
set ::env(CHECK_CLOCK_TREE) 0
set ::clock_tree_built 0

switch $side {
  flat {
    source [file join [file dirname [info script]] checks load_flat.tcl]
  }
  view {

    # ========================================================================
    # Views
    # ========================================================================

    set platform [compare_env PLATFORM_DIR]
    read_lef [need_file [compare_env COMPARE_TECH_LEF]]
    read_lef [need_file [compare_env COMPARE_LEF]]

    # The kit's cells drive the ports as the SDC names them, and the SRAM
    # views take the SDC's derates as in the flat session.
    set libraries [lsort [glob -nocomplain [compare_env CELLS_DIR]/asap7sc7p5t_*_${corner}_nldm_*.lib]]
    if {[llength $libraries] == 0} {
      compare_fail "no $corner libraries in $::env(CELLS_DIR)"
    }
    foreach library $libraries {
      read_liberty $library
    }
    foreach macro [compare_env CHECK_MACROS] {
      read_liberty [need_file $platform/lib/NLDM/$macro.lib]
    }
    read_liberty [need_file [compare_env COMPARE_LIBERTY]]
    if {[get_libs -quiet ${top}_$corner] eq ""} {
      compare_fail "$::env(COMPARE_LIBERTY) is not the $corner view of $top"
    }

    read_verilog [need_file [compare_env COMPARE_WRAPPER]]
    set wrapper [compare_env COMPARE_WRAPPER_MODULE]
    if {[catch {link_design $wrapper} message]} {
      compare_fail "$wrapper does not link: $message"
    }
    set instance [get_cells -quiet u_$top]
    if {$instance eq "" || [get_property $instance liberty_cell] eq ""} {
      compare_fail "u_$top has no timing view"
    }

    foreach sdc [compare_env CHECK_SDC] {
      read_sdc [need_file $sdc]
    }
    set_propagated_clock [all_clocks]
    set parasitics "none"
  }
  default {
    compare_fail "COMPARE_SIDE is $side, not view or flat"
  }
}

# ============================================================================
# Port slack by clock pair
# ============================================================================

# The worst path between each port and each clock, for setup and for hold.
# Inputs are taken clock by clock; every path to an output starts at a
# register, so its worst paths are grouped by their launch clock. Clock
# ports carry no data path and are left out.
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

proc worst_by_pair {paths} {
  set worst [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set pair "[get_name $launch] [get_name $capture]"
    if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} {
      dict set worst $pair $slack
    }
  }
  return $worst
}

set lines [list "side $side" "corner $corner" "top $top"]
set count 0
set pairs 0
set output_paths 20
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  set direction [get_property $port direction]
  lappend lines "port $name $direction"
  incr count
  foreach {check delay} {setup max hold min} {
    set paths {}
    if {$direction eq "input"} {
      foreach clock [all_clocks] {
        lappend paths {*}[find_timing_paths -from $port -to $clock -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
      }
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay \
        -group_path_count $output_paths -endpoint_path_count $output_paths -unique_paths_to_endpoint]
    }
    dict for {pair slack} [worst_by_pair $paths] {
      lappend lines [format "path %s %s %s %.3f" $name $pair $check $slack]
      incr pairs
    }
  }
}
if {$count == 0 || $pairs == 0} {
  compare_fail "no port of $top is timed"
}

lappend lines "ports $count" "paths $pairs" "verdict DONE"
set channel [open [compare_env CHECK_RESULT] w]
puts $channel [join $lines "\n"]
close $channel
puts "DONE $check_name: $side $corner, $count ports, $pairs clock pairs, parasitics $parasitics"
