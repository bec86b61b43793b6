# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

source flow/load.tcl
source scripts/utilization.tcl

set faults {}
set notes  {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc note {text} {
  lappend ::notes $text
  puts "ok: $text"
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set die_area [$block getDieArea]
set die [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]
lassign $die die_x1 die_y1 die_x2 die_y2
set macros [lsort -command compare_inst_names [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]

# ---- Utilization ------------------------------------------------------------

# A placed design starts below the target by the repair allowance that the
# outline leaves for the tree and the repairs, so the band reaches down to
# five points under the target over that allowance.
set figures [utilization_figures $block]
set utilization [dict get $figures utilization]
lassign $utilization_bounds low high
set low [expr {min($low, $utilization_target / $area_allowance - 0.05)}]
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.1f %% outside %.1f to %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  note [format "utilization %.1f %% (target %.0f %%)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}]]
}

# ---- Keep-outs --------------------------------------------------------------

# Row ends snap to sites and carry an endcap, so a halo is held to within
# an endcap and a site of its width.
proc halo_of {inst} {
  if {[[$inst getMaster] getName] eq $::partition_master} {
    return $::partition_halo
  }
  return $::macro_halo
}
set slack [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] + [to_dbu $site_width]}]
set crowded 0
set crowded_names {}
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set halo [expr {[to_dbu [halo_of $inst]] - $slack}]
  set keepout [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [box_of $row] $keepout]} {
      fault "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps [box_of $cell] $keepout]} {
      incr crowded
      lappend crowded_names [$cell getName]
    }
  }
}
# Global placement may leave a few cells over a halo, which legalization
# moves into the rows, so cells count only once every cell sits on a site.
set site [[lindex [$block getRows] 0] getSite]
set row_y0 [[lindex [$block getRows] 0] getBBox]
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  lassign [$cell getOrigin] x y
  if {($x - [$row_y0 xMin]) % [$site getWidth] || ($y - [$row_y0 yMin]) % [$site getHeight]} {
    set legal 0
    break
  }
}
if {$crowded > 0 && !$legal} {
  note "$crowded cells over macro halos before legalization"
} elseif {$crowded > 0} {
  fault "$crowded cells inside macro halos, such as [lrange $crowded_names 0 4]"
} else {
  note "[llength $macros] macros keep their halos clear"
}

# ---- SRAM pins facing the logic ---------------------------------------------

# The pin edge of every SRAM must face the core and not the die edge beside
# it, and the strip along that edge must be kept for hold buffers.
proc pin_side {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set px [expr {$sum_x / $count - ($x1 + $x2) / 2}]
  set py [expr {$sum_y / $count - ($y1 + $y2) / 2}]
  if {abs($px) >= abs($py)} {
    return [expr {$px > 0 ? "right" : "left"}]
  }
  return [expr {$py > 0 ? "top" : "bottom"}]
}

set strips [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [box_of $blockage] : [continue]}
}]
foreach inst $macros {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set side [pin_side $inst]
  set room [dict create \
    left   [expr {$x1 - $die_x1}] right [expr {$die_x2 - $x2}] \
    bottom [expr {$y1 - $die_y1}] top   [expr {$die_y2 - $y2}]]
  set opposite [dict get {left right right left top bottom bottom top} $side]
  if {[dict get $room $side] < [dict get $room $opposite]} {
    fault "[$inst getName] turns its pins ($side) to the near die edge"
  }
  set reach [to_dbu [expr {$macro_halo + $sram_pin_strip / 2}]]
  set pin_edge [dict get [dict create \
    left   [list [expr {$x1 - $reach}] $y1 $x1 $y2] \
    right  [list $x2 $y1 [expr {$x2 + $reach}] $y2] \
    bottom [list $x1 [expr {$y1 - $reach}] $x2 $y1] \
    top    [list $x1 $y2 $x2 [expr {$y2 + $reach}]]] $side]
  set kept 0
  foreach strip $strips {
    if {[overlaps $strip $pin_edge]} {
      set kept 1
    }
  }
  if {!$kept} {
    fault "[$inst getName] has no strip kept along its pins"
  }
}
note "SRAM pin edges checked"

# ---- Partitions -------------------------------------------------------------

# Partitions in the west half keep the orientation that puts their SRAM
# column to the west, those in the east half the mirrored one, and the
# lookup pins of each face the middle channel.
set die_middle_x [expr {($die_x1 + $die_x2) / 2}]
set die_middle_y [expr {($die_y1 + $die_y2) / 2}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set west [expr {($x1 + $x2) / 2 < $die_middle_x}]
  set allowed [expr {$west ? {R0 MX} : {MY R180}}]
  if {[$inst getOrient] ni $allowed} {
    fault "[$inst getName] is [$inst getOrient], not one of $allowed"
  }
  set lookup_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match lk_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr lookup_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  set lookup_y [expr {$lookup_y / $count}]
  set toward_middle [expr {abs($lookup_y - $die_middle_y) < abs(($y1 + $y2) / 2 - $die_middle_y)}]
  if {!$toward_middle} {
    fault "[$inst getName] turns its lookup pins away from the middle channel"
  }
}

# ---- Pin sides --------------------------------------------------------------

proc edge_of {bterm} {
  lassign [box_of $bterm] x1 y1 x2 y2
  lassign $::die dx1 dy1 dx2 dy2
  if {$x1 == $dx1} { return left }
  if {$x2 == $dx2} { return right }
  if {$y1 == $dy1} { return bottom }
  if {$y2 == $dy2} { return top }
  return inside
}

set misplaced 0
set ports 0
foreach group $pin_sides {
  lassign $group edge patterns
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_name $port]]
    incr ports
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [edge_of $bterm] ne $edge} {
      incr misplaced
      if {$misplaced <= 10} {
        fault "port [$bterm getName] is not on the $edge edge"
      }
    }
  }
}
if {$misplaced == 0} {
  note "$ports ports on their edges"
}

# ---- Routing layers ---------------------------------------------------------

# The layer limits come from the locked limits of the level.
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {\ntop_layer *= *"(M\d)"} $limits_text -> top_layer] \
    || ![regexp {\ntop_supply_layer *= *"(M\d)"} $limits_text -> top_supply_layer]} {
  fault "no routing layers in signoff/$level.limits.toml"
} else {
  set top_number    [string range $top_layer 1 end]
  set supply_number [string range $top_supply_layer 1 end]
  set flow_top [lindex [split $signal_layers -] 1]
  if {$flow_top ne $top_layer} {
    fault "flow routes signals up to $flow_top, the limit is $top_layer"
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[string range $layer 1 end] > $top_number} {
          fault "port [$bterm getName] on $layer above $top_layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {[regexp {^M(\d)$} $layer -> number] && $number > $supply_number} {
          fault "[$net getName] has a strap on $layer above $top_supply_layer"
          break
        }
      }
    }
  }
  note "signals up to $top_layer, supplies up to $top_supply_layer"
}

# ---- Scan chains ------------------------------------------------------------

# Repair may buffer a link of a chain, so each link is followed through
# buffers and inverter pairs to the next scan input or the scan output port.
proc link_ends {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      set found [concat $found [link_ends [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

set on_chains [dict create]
foreach chain $scan_chains {
  lassign $chain name clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set ended 0
  while {1} {
    set ends [link_ends $net]
    set flops [lsearch -all -inline -index 0 $ends flop]
    if {[llength $flops] == 0} {
      if {[list port $scan_out] in $ends} {
        set ended 1
      } else {
        fault "chain $name breaks after $length flops"
      }
      break
    }
    if {[llength $flops] > 1} {
      fault "chain $name forks after $length flops"
      break
    }
    set next [lindex $flops 0 1]
    if {[dict exists $on_chains $next]} {
      fault "chain $name meets [$next getName] twice"
      break
    }
    dict set on_chains $next $name
    incr length
    foreach pattern $scan_exclude {
      if {[string match $pattern [$next getName]]} {
        fault "chain $name holds synchronizer stage [$next getName]"
      }
    }
    set flop_clock [clock_port [$next findITerm CLK]]
    if {$flop_clock ne $clock} {
      fault "chain $name on $clock holds [$next getName] clocked by $flop_clock"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$ended} {
    note "chain $name: $length flops from $scan_in to $scan_out"
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chains $inst]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  fault "$unstitched scan flops on no chain"
}

# ---- Verdict ----------------------------------------------------------------

set report [open $report_dir/check_floorplan.rpt w]
foreach text $notes {
  puts $report "ok     $text"
}
foreach text $faults {
  puts $report "FAULT  $text"
}
close $report

if {[llength $faults] > 0} {
  error "check_floorplan: [llength $faults] faults in $level, see $report_dir/check_floorplan.rpt"
}
puts "check_floorplan: $level passes"
