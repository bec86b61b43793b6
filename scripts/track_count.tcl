# ----------------------------------------------------------------------------
# track_count.tcl : wires against tracks at the top's cut lines
# ----------------------------------------------------------------------------

source flow/load.tcl

# Partitions block M1 to M6, so east-west wires cross a vertical cut only in
# the south strip, the middle channel and the north strip. North-south wires
# cross a horizontal cut on M7 anywhere, and on M3 and M5 outside partitions.
# A net crosses a cut when it has pins on both sides. A vertical crossing is
# charged to the band nearest the net's middle pin height.

set partitions [masters_matching $partition_master]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set core [$block getCoreArea]
set xs {}
set ys {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
lassign $xs west_left west_right east_left east_right
lassign $ys south_bottom south_top north_bottom north_top

set bands [list \
  [list south  [$core yMin] $south_bottom] \
  [list middle $south_top $north_bottom] \
  [list north  $north_top [$core yMax]]]
set vertical_cuts [list \
  [list "west strip | west column"     $west_left] \
  [list "vertical channel"             [expr {($west_right + $east_left) / 2}]] \
  [list "east column | east strip"     $east_right]]
set horizontal_cuts [list \
  [list "south strip | south row"      $south_bottom] \
  [list "middle channel"               [expr {($south_top + $north_bottom) / 2}]] \
  [list "north row | north strip"      $north_top]]

# ---- Pins of every net ------------------------------------------------------

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set points [pin_points $net]
  if {[llength $points] > 1} {
    lappend nets $points
  }
}

# ---- Demand -----------------------------------------------------------------

proc nearest_band {y} {
  set best ""
  set distance ""
  foreach band $::bands {
    lassign $band name low high
    set d [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance eq "" || $d < $distance} {
      set best $name
      set distance $d
    }
  }
  return $best
}

set vertical_demand [dict create]
set horizontal_demand [dict create]
foreach points $nets {
  set px [lsort -integer [lmap point $points {lindex $point 0}]]
  set py [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle_y [lindex $py [expr {[llength $py] / 2}]]
  foreach cut $vertical_cuts {
    lassign $cut name x
    if {[lindex $px 0] < $x && [lindex $px end] > $x} {
      dict incr vertical_demand "$name/[nearest_band $middle_y]"
    }
  }
  foreach cut $horizontal_cuts {
    lassign $cut name y
    if {[lindex $py 0] < $y && [lindex $py end] > $y} {
      dict incr horizontal_demand $name
    }
  }
}

# ---- Supply -----------------------------------------------------------------

proc tracks {length pitch} {
  return [expr {int(double($length) / [to_dbu $pitch])}]
}

set report [open $report_dir/track_count.rpt w]
puts $report "East-west wires at vertical cut lines (horizontal tracks on M2, M4 and M6):"
puts $report ""
puts $report [format "%-30s %-7s %8s %7s %7s %7s %7s %7s %6s" \
  cut band height_um wires M2 M4 M6 usable use_pct]
foreach cut $vertical_cuts {
  lassign $cut name x
  foreach band $bands {
    lassign $band band_name low high
    set counts {}
    set usable 0.0
    foreach layer $horizontal_tracks {
      lassign $layer layer_name pitch share
      set count [tracks [expr {$high - $low}] $pitch]
      lappend counts $count
      set usable [expr {$usable + $share * $count}]
    }
    set wires [expr {[dict exists $vertical_demand "$name/$band_name"] ? \
      [dict get $vertical_demand "$name/$band_name"] : 0}]
    puts $report [format "%-30s %-7s %8.2f %7d %7d %7d %7d %7.0f %6.0f" $name $band_name \
      [microns [expr {$high - $low}]] $wires {*}$counts $usable [expr {100.0 * $wires / max($usable, 1)}]]
  }
}

# Over partitions only M7 is free, less the share its straps take
set m7_share 0.90
puts $report ""
puts $report "North-south wires at horizontal cut lines (vertical tracks on M3, M5 and M7):"
puts $report ""
puts $report [format "%-30s %8s %7s %7s %7s %7s %6s" cut width_um wires M3 M5 M7 use_pct]
set open_width [expr {($west_left - [$core xMin]) + ($east_left - $west_right) + ([$core xMax] - $east_right)}]
foreach cut $horizontal_cuts {
  lassign $cut name y
  set full [expr {[$core xMax] - [$core xMin]}]
  set m3 [tracks $open_width 0.036]
  set m5 [tracks $open_width 0.048]
  set m7 [expr {int($m7_share * [tracks $full 0.064])}]
  set wires [expr {[dict exists $horizontal_demand $name] ? [dict get $horizontal_demand $name] : 0}]
  puts $report [format "%-30s %8.2f %7d %7d %7d %7d %6.0f" $name [microns $full] $wires $m3 $m5 $m7 \
    [expr {100.0 * $wires / ($m7 + 0.5 * ($m3 + $m5))}]]
}
close $report
puts [read [open $report_dir/track_count.rpt]]
