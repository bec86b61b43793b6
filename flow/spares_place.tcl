# ----------------------------------------------------------------------------
# spares_place.tcl : spare-cell islands on free sites of a routed level
# ----------------------------------------------------------------------------
#
# Block plan, section 19. Every cell of the start database keeps its master,
# place and connections. The islands' centres come from
# scripts/spare_islands.py; each island's cells go on free sites found by
# query near its centre, their inputs are tied within the island, and they
# are marked so that no later repair uses or removes them. The new nets are
# routed in one incremental session of the global router; the detailed route
# and the fill follow in the ECO stages.

set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source $::env(SPARES_SETTINGS)
source $::env(SPARES_ISLANDS)

set db [ord::get_db]

proc spares_error {message} {
  error "spares: $message"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# ---- Start cells ------------------------------------------------------------

remove_fillers
global_route -start_incremental -allow_congestion
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place $inst [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [llength [$block getNets]]
puts "spares: [dict size $start_place] cells and $start_nets nets at the start"

# ---- Free sites -------------------------------------------------------------

# Each row's occupied spans, from every placed instance and every placement
# blockage (hard and soft) that overlaps it
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 2 $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
set first_row_y [lindex $rows 0 2]

# Rows by their lower edge, for lookups by y
set rows_at [dict create]
foreach entry $rows {
  dict lappend rows_at [lindex $entry 2] $entry
}

set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  foreach y [dict keys $::rows_at] {
    if {$y < $y1 && $y + $::row_height > $y0} {
      dict lappend ::occupied $y [list $x0 $x1]
    }
  }
}
# Instances take their own rows only: index them by row directly
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock] || $y1 - $y0 > $row_height || ![dict exists $rows_at $y0]} {
    occupy [$box xMin] $y0 [$box xMax] $y1
  } else {
    dict lappend occupied $y0 [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of one row within [lo, hi], in site steps from the row's origin
proc free_spans {entry lo hi} {
  lassign $entry row x0 y x1 y1 site orient
  set lo [expr {max($lo, $x0)}]
  set hi [expr {min($hi, $x1)}]
  set busy {}
  if {[dict exists $::occupied $y]} {
    set busy [lsort -integer -index 0 [dict get $::occupied $y]]
  }
  set spans {}
  set cursor $lo
  foreach span $busy {
    lassign $span b0 b1
    if {$b1 <= $cursor} {
      continue
    }
    if {$b0 >= $hi} {
      break
    }
    if {$b0 > $cursor} {
      lappend spans [list $cursor $b0]
    }
    set cursor [expr {max($cursor, $b1)}]
  }
  if {$cursor < $hi} {
    lappend spans [list $cursor $hi]
  }
  # Snap to the site grid of the row
  set snapped {}
  foreach span $spans {
    lassign $span s0 s1
    set s0 [expr {$x0 + (($s0 - $x0 + $site - 1) / $site) * $site}]
    set s1 [expr {$x0 + (($s1 - $x0) / $site) * $site}]
    if {$s1 > $s0} {
      lappend snapped [list $s0 $s1]
    }
  }
  return $snapped
}

# The free place nearest (cx, cy) for a cell of the given width, searched
# over the rows and the x window of the island
proc nearest_free_place {cx cy width {scale 1}} {
  set best {}
  set best_cost {}
  set window [to_dbu [expr {$::spare_window * $scale}]]
  foreach y [dict keys $::rows_at] {
    if {abs($y + $::row_height / 2 - $cy) > $window} {
      continue
    }
    foreach entry [dict get $::rows_at $y] {
      set site [lindex $entry 5]
      foreach span [free_spans $entry [expr {$cx - $window}] [expr {$cx + $window}]] {
        lassign $span s0 s1
        if {$s1 - $s0 < $width} {
          continue
        }
        # The place in the span whose centre is nearest cx, on the grid
        set x [expr {$cx - $width / 2}]
        set x [expr {max($s0, min($x, $s1 - $width))}]
        set x [expr {$s0 + (($x - $s0) / $site) * $site}]
        set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $::row_height / 2 - $cy)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $x $y [lindex $entry 6]]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# ---- Islands ----------------------------------------------------------------

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    spares_error "no master $name"
  }
  return $master
}

# Input pins of a master, by name, without supplies
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set spare_cells {}
set spare_nets {}
foreach island $spare_islands {
  lassign $island island_name x y
  set cx [to_dbu $x]
  set cy [to_dbu $y]

  # Ties first, then the larger cells nearest the centre
  set members {}
  foreach {kind master count} $spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      set cell [find_master $master]
      lappend members [list ${island_name}_${kind}$index $cell [$cell getWidth]]
    }
  }
  set members [lsort -integer -decreasing -index 2 $members]
  set members [concat \
    [list [list ${island_name}_tiehi [find_master $tie_high_cell] 0] [list ${island_name}_tielo [find_master $tie_low_cell] 0]] \
    $members]

  set high [odb::dbNet_create $block ${island_name}_hi]
  set low  [odb::dbNet_create $block ${island_name}_lo]
  lappend spare_nets $high $low

  foreach member $members {
    lassign $member name master
    set width [$master getWidth]
    # A crowded spot may widen the search once; the report gives the spread
    set place [nearest_free_place $cx $cy $width]
    if {$place eq ""} {
      set place [nearest_free_place $cx $cy $width 2]
    }
    if {$place eq ""} {
      spares_error "no free site for $name within [expr {2 * $spare_window}] um of ($x, $y)"
    }
    lassign $place px py orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    dict lappend occupied $py [list $px [expr {$px + $width}]]
    lappend spare_cells $inst

    # Ties drive the island; every other input takes the low tie, but the
    # active-low set and reset of the reset flop, which take the high one
    if {$master eq [find_master $tie_high_cell]} {
      [$inst findITerm H] connect $high
    } elseif {$master eq [find_master $tie_low_cell]} {
      [$inst findITerm L] connect $low
    } else {
      foreach pin [input_pins $master] {
        if {$pin in $spare_high_pins} {
          [$inst findITerm $pin] connect $high
        } else {
          [$inst findITerm $pin] connect $low
        }
      }
    }
  }
}

# No later repair or ECO step may resize, buffer, reuse or remove them
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ---- Checks -----------------------------------------------------------------

set moved {}
dict for {inst place} $start_place {
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  spares_error "[llength $moved] start cells changed, first [lrange $moved 0 4]"
}
check_placement -verbose -report_file_name $report_dir/check_placement_spares.rpt

# Island extent: the farthest cell of each island from its centre
set report [open $report_dir/spares_place.rpt w]
puts $report [format "%-12s %9s %9s %7s %9s" island x_um y_um cells spread_um]
foreach island $spare_islands {
  lassign $island island_name x y
  set count 0
  set spread 0.0
  foreach inst $spare_cells {
    if {[string match ${island_name}_* [$inst getName]]} {
      incr count
      set box [$inst getBBox]
      set ix [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set iy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set spread [expr {max($spread, hypot($ix - $x, $iy - $y))}]
    }
  }
  puts $report [format "%-12s %9.3f %9.3f %7d %9.2f" $island_name $x $y $count $spread]
}
close $report
puts "spares: [llength $spare_cells] cells in [llength $spare_islands] islands, [llength $spare_nets] tie nets"

# ---- Routes of the new nets ---------------------------------------------------

global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_spares.rpt
save_stage
