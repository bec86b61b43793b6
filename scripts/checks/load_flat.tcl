# ----------------------------------------------------------------------------
# load_flat.tcl : flat design across levels for the timer
# ----------------------------------------------------------------------------

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL $::check_name: $name is not set"
  exit 1
}

proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  if {[info exists ::env(CHECK_RESULT)]} {
    set channel [open $::env(CHECK_RESULT) w]
    puts $channel "verdict FAIL"
    puts $channel "note $message"
    close $channel
  }
  exit 1
}

# A result of an earlier session never stands for this one
if {[info exists ::env(CHECK_RESULT)]} {
  file delete -force $::env(CHECK_RESULT)
}

set corner       [check_env CHECK_CORNER]
set cells_dir    [check_env CELLS_DIR]
set platform     [check_env PLATFORM_DIR]
set top          [check_env CHECK_TOP]
set netlists     [check_env CHECK_NETLISTS]
set sdc_files    [check_env CHECK_SDC]
set macros       [check_env CHECK_MACROS]
set partition    [check_env CHECK_PARTITION none]

# ============================================================================
# Libraries
# ============================================================================

# The pruned copies only, so that a cell off the approved list fails to link
set libraries [lsort [glob -nocomplain $cells_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libraries] == 0} {
  check_fail "no $corner libraries in $cells_dir"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlists
# ============================================================================

foreach netlist $netlists {
  if {![file isfile $netlist]} {
    check_fail "missing netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design $top} message] || [get_cells -quiet *] eq ""} {
  check_fail "$top does not link: $message"
}

set partition_copies {}
if {$partition ne "none"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
      lappend partition_copies [get_full_name $cell]
    }
  }
  if {[llength $partition_copies] == 0} {
    check_fail "no copy of $partition in $top"
  }
}

# Leaf cells without a library are black boxes, which would hide paths
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr black_boxes
    }
  }
}
if {$black_boxes > 0} {
  check_fail "$black_boxes instances have no timing view"
}

# ============================================================================
# Parasitics
# ============================================================================

# Figures without extracted parasitics are printed but never pass
set parasitics "none"
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file isfile $::env(CHECK_SPEF)]} {
    check_fail "missing parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  if {[llength $partition_copies] > 0} {
    set partition_spef [check_env CHECK_PARTITION_SPEF]
    if {![file isfile $partition_spef]} {
      check_fail "missing parasitics $partition_spef"
    }
    foreach copy $partition_copies {
      read_spef -path $copy $partition_spef
    }
  }
  set parasitics "extracted"
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built.
# Without this flag the SDC times every port from an ideal edge, which shows
# the whole insertion delay as setup loss at outputs and hold loss at inputs.
set ::clock_tree_built [check_env CHECK_CLOCK_TREE 1]

foreach sdc $sdc_files {
  if {![file isfile $sdc]} {
    check_fail "missing constraints $sdc"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A driver whose net has no load has no wire, so only loaded nets count.
# Tie cells drive constants, which carry no timing.
proc has_load {driver is_port} {
  if {!$is_port && [regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]]} {
    return 0
  }
  # sta finds no net of a port object, so a port goes by its own name
  if {$is_port} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

if {$parasitics ne "none"} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    check_fail "no annotation count in the timer's report"
  }
  set unannotated 0
  set first ""
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set is_port 0
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set is_port 1
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      check_fail "unannotated driver $name is not in the design"
    }
    if {[has_load $driver $is_port]} {
      incr unannotated
      if {$first eq ""} {
        set first $name
      }
    }
  }
  if {$unannotated > 0} {
    check_fail "$unannotated loaded nets have no parasitics, first at $first"
  }
}

# ============================================================================
# Clock network
# ============================================================================

# Leaf pins of the tree of one clock: buffers, gates, muxes and the clock
# pins of registers and macros. Walks forward from the clock's sources and
# down through the hierarchy. Returns pins, sinks and, for each partition
# copy, the first leaf pins inside its clock port.
proc clock_network {clock} {
  set registers [dict create]
  foreach cell [all_registers -cells -clock $clock] {
    dict set registers [get_full_name $cell] 1
  }

  set pins [dict create]
  set sinks [dict create]
  set entries [dict create]
  set seen [dict create]
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pending [list [get_full_name $source] ""]
  }

  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net_name entry
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {[get_property $pin is_hierarchical]} {
        set copy [get_full_name [get_cells -of_objects $pin]]
        set inner_entry [expr {$copy in $::partition_copies ? $copy : ""}]
        lappend pending [list $pin_name $inner_entry]
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {$entry ne ""} {
        dict lappend entries $entry $pin
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[get_property $pin is_register_clock]} {
        dict set pins $pin_name $pin
        dict set sinks $pin_name $pin
        continue
      }
      if {[dict exists $registers $cell_name]} {
        continue
      }
      dict set pins $pin_name $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict set pins [get_full_name $output] $output
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend pending [list [get_full_name $output_net] ""]
        }
      }
    }
  }
  return [list [dict values $pins] [dict values $sinks] $entries]
}

proc write_result {lines} {
  set channel [open [check_env CHECK_RESULT] w]
  puts $channel [join $lines "\n"]
  close $channel
}
