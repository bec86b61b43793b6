# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, taps, keep-outs and pins
# ----------------------------------------------------------------------------

source flow/load.tcl

# ---- Cell area --------------------------------------------------------------

# The scan swap comes after this stage, so its growth is counted here from
# the flops that will be swapped.
set cell_area  0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]

  set name [$master getName]
  foreach {flop scan} $scan_flop_map {
    if {![string match "${flop}_ASAP7_*" $name]} {
      continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set twin [[ord::get_db] findMaster [string map [list $flop $scan] $name]]
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_delta [expr {$scan_delta + $twin_area - $area}]
    }
  }
}
set planned_area [expr {($cell_area + $scan_delta) * $area_allowance}]

# ---- Outline ----------------------------------------------------------------

set site_width [microns [[[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t] getWidth]]
set row_height [microns [[[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t] getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

if {$floorplan_style eq "partition"} {

  # ---- Partition: SRAM columns on the long edges ----------------------------

  set srams {}
  foreach master $sram_column {
    set left [lmap inst [masters_matching $master] {expr {$inst in $srams ? [continue] : $inst}}]
    if {[llength $left] == 0} {
      error "no instance of $master left for the SRAM column"
    }
    lappend srams [lindex $left 0]
  }
  if {[llength $srams] != [llength [masters_matching fakeram*]]} {
    error "SRAM column holds [llength $srams] of [llength [masters_matching fakeram*]] SRAMs"
  }

  proc sram_width {inst}  { return [microns [[$inst getMaster] getWidth]] }
  proc sram_height {inst} { return [microns [[$inst getMaster] getHeight]] }

  # Utilization u = A / (W * H - K) with H = r * W, and K the columns grown by
  # their halo on the logic side and at the north end.
  proc outline_for {columns} {
    set keepout 0.0
    set tallest 0.0
    foreach column $columns {
      set width  [tcl::mathfunc::max 0 {*}[lmap inst $column {sram_width $inst}]]
      set height [tcl::mathop::+ 0 {*}[lmap inst $column {sram_height $inst}]]
      set height [expr {$height + ([llength $column] - 1) * $::sram_gap}]
      set keepout [expr {$keepout + ($width + $::macro_halo) * ($height + $::macro_halo)}]
      set tallest [expr {max($tallest, $height + $::macro_halo)}]
    }

    # A variant of a released level, such as a speed grade, keeps the
    # release's outline, so that it drops into the same chip floorplan.
    if {[info exists ::kept_core]} {
      lassign $::kept_core width height
      return [list $width $height $keepout $tallest]
    }

    # The exact outline falls between grid points of 8 sites in width and 2
    # rows in height. Of the points near it whose height-to-width ratio stays
    # within the tolerance, the one whose utilization lies nearest the target
    # is taken, not the next one up, which cost 1.4 points when both sides
    # were rounded up.
    set exact [expr {sqrt(($::planned_area / $::utilization_target + $keepout) / $::aspect_ratio)}]
    set width_step  [expr {8 * $::site_width}]
    set height_step [expr {2 * $::row_height}]
    set best {}
    set best_error 0.0
    set first_width [expr {int(floor($exact / $width_step)) - 3}]
    for {set i $first_width} {$i <= $first_width + 7} {incr i} {
      set width [expr {$i * $width_step}]
      set first_height [expr {int(floor($::aspect_ratio * $width / $height_step)) - 3}]
      for {set j $first_height} {$j <= $first_height + 7} {incr j} {
        set height [expr {$j * $height_step}]
        if {abs($height / $width - $::aspect_ratio) > $::aspect_tolerance || $width * $height <= $keepout} {
          continue
        }
        set error [expr {abs($::planned_area / ($width * $height - $keepout) - $::utilization_target)}]
        if {$best eq {} || $error < $best_error} {
          set best [list $width $height]
          set best_error $error
        }
      }
    }
    if {$best eq {}} {
      error [format "no outline near %.3f um wide keeps the height-to-width ratio within %.2f of %.2f" \
        $exact $::aspect_tolerance $::aspect_ratio]
    }
    lassign $best width height
    return [list $width $height $keepout $tallest]
  }

  # One column on the west edge when the outline is tall enough. Otherwise the
  # SRAMs are divided, tallest first, between the west and east edges so that
  # both columns face the logic between them.
  set columns [list $srams]
  lassign [outline_for $columns] width height keepout tallest
  set arrangement "one column, west edge"
  if {$tallest > $height} {
    set west {}
    set east {}
    set west_height 0.0
    set east_height 0.0
    foreach inst [lsort -decreasing -command {apply {{a b} {
        expr {[sram_height $a] < [sram_height $b] ? -1 : [sram_height $a] > [sram_height $b]}}}} $srams] {
      if {$west_height <= $east_height} {
        lappend west $inst
        set west_height [expr {$west_height + [sram_height $inst]}]
      } else {
        lappend east $inst
        set east_height [expr {$east_height + [sram_height $inst]}]
      }
    }
    set west [lsort -command {apply {{a b} {expr {[lsearch $::srams $a] - [lsearch $::srams $b]}}}} $west]
    set east [lsort -command {apply {{a b} {expr {[lsearch $::srams $a] - [lsearch $::srams $b]}}}} $east]
    set columns [list $west $east]
    lassign [outline_for $columns] width height keepout tallest
    set arrangement "two columns, west and east edges"
    if {$tallest > $height} {
      error [format "SRAM columns of %.1f um do not fit a core %.1f um high" $tallest $height]
    }
  }

  set core_llx $core_margin
  set core_lly $core_margin
  set core_urx [expr {$core_margin + $width}]
  set core_ury [expr {$core_margin + $height}]

  # The die height is a whole number of M4 and M6 pitches (192 nm), so that
  # copies flipped in y at the top keep their pins and tracks on the top's
  # own. At 1,687.5 M4 pitches the pin ends of such copies stood half a
  # track off, and the router left spacing faults at them.
  set die_ury [snap_up [expr {$core_ury + $core_margin}] $track_period]
  initialize_floorplan \
    -die_area [list 0 0 [expr {$core_urx + $core_margin}] $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # Window macros stand at the inner (south) end, nearest the lookup pins.
  # Macro origins sit on the M4 pitch so that every SRAM pin meets a track.
  set logic_llx $core_llx
  set logic_urx $core_urx
  set soft_blockages {}
  set column_tops {}
  foreach column $columns edge {west east} {
    if {[llength $column] == 0} {
      continue
    }
    set column_width [tcl::mathfunc::max {*}[lmap inst $column {sram_width $inst}]]
    set y [snap_up $core_lly 0.048]
    foreach inst $column {
      if {$edge eq "west"} {
        place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY -exact
      } else {
        set x [expr {$core_urx - [sram_width $inst]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
      }
      $inst setPlacementStatus FIRM
      set y [expr {$y + [sram_height $inst] + $sram_gap}]
    }
    set y [expr {$y - $sram_gap}]
    dict set column_tops $edge $y
    if {$edge eq "west"} {
      set logic_llx [expr {$core_llx + $column_width + $macro_halo}]
      lappend soft_blockages [list $logic_llx $core_lly [expr {$logic_llx + $sram_pin_strip}] $y]
    } else {
      set logic_urx [expr {$core_urx - $column_width - $macro_halo}]
      lappend soft_blockages [list [expr {$logic_urx - $sram_pin_strip}] $core_lly $logic_urx $y]
    }
  }

  # Short edges spread their ports over the whole edge, so that the wires of
  # facing partitions meet the top's channel over its full length, and reach
  # the logic over the SRAMs on M5 and M6. The long edge takes clock, reset
  # and scan midway up the room that its column leaves free.
  set side_low $core_lly
  if {[dict exists $column_tops east]} {
    set side_low [expr {[dict get $column_tops east] + $macro_halo}]
  }
  set side_middle [expr {($side_low + $core_ury) / 2}]
  set pin_groups {}
  foreach side $pin_sides {
    lassign $side edge patterns
    if {$edge in {top bottom}} {
      lappend pin_groups [list $edge $core_llx $core_urx $patterns]
    } else {
      lappend pin_groups [list $edge [expr {$side_middle - $pin_side_span / 2}] \
        [expr {$side_middle + $pin_side_span / 2}] $patterns]
    }
  }

  set utilization [expr {$planned_area / ($width * $height - $keepout)}]
  set outline_report [list \
    "SRAM arrangement" $arrangement \
    "tallest column with halo" [format "%.2f um" $tallest] \
    "keep-out with halo" [format "%.1f um2" $keepout] \
    "core" [format "%.3f x %.3f um" $width $height] \
    "aspect, height over width" [format "%.3f" [expr {$height / $width}]] \
    "planned utilization" [format "%.1f %%" [expr {100 * $utilization}]]]
}

if {$floorplan_style eq "top"} {

  # ---- Top: partitions 2 x 2 between four strips ----------------------------

  set partitions [masters_matching $partition_master]
  if {[llength $partitions] != [llength $partition_slots]} {
    error "[llength $partitions] partitions for [llength $partition_slots] places"
  }
  set part_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]
  set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

  set srams [masters_matching fakeram*]
  set sram_width  [tcl::mathfunc::max 0 {*}[lmap inst $srams {microns [[$inst getMaster] getWidth]}]]
  set sram_stack  [tcl::mathop::+ 0 {*}[lmap inst $srams {microns [[$inst getMaster] getHeight]}]]
  set sram_stack  [expr {$sram_stack + max(0, [llength $srams] - 1) * $sram_gap}]
  set sram_room   [expr {$sram_width > 0 ? $sram_width + $macro_halo : 0}]

  # Logic of each strip at the utilization target
  set strip_area [dict create west 0.0 north 0.0 east 0.0 south 0.0 elsewhere 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set strip elsewhere
    foreach entry $strip_logic {
      lassign $entry name patterns
      foreach pattern $patterns {
        if {$strip eq "elsewhere" && [string match $pattern [$inst getName]]} {
          set strip $name
        }
      }
    }
    dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
  }
  set growth [expr {$planned_area / $cell_area}]
  foreach strip [dict keys $strip_area] {
    dict set strip_area $strip [expr {[dict get $strip_area $strip] * $growth / $utilization_target}]
  }

  # Signal tracks in one micron of a channel or strip
  set tracks_per_um 0.0
  foreach layer $horizontal_tracks {
    lassign $layer name pitch share
    set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
  }

  # Wires that cross each band at its busiest cut. Lookups cross the middle
  # channel at the west column's edge, all four banks together. Refill,
  # staging, drain and picture wires of one bank cross its strip where the
  # vertical channel meets it.
  proc partition_nets {inst patterns} {
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          incr count
          break
        }
      }
    }
    return $count
  }
  set lookup_wires 0
  foreach inst $partitions {
    incr lookup_wires [partition_nets $inst {lk_* rs_*}]
  }
  set outer_wires [partition_nets [lindex $partitions 0] {rf_* st_* dr_* pic_*}]

  proc snap_rows {value} {
    return [snap_up $value [expr {2 * $::row_height}]]
  }

  # The middle channel takes the lookups up to its limit. The rest reach the
  # inner pins over the partitions on M7 from the north and south strips,
  # either of which may carry them beside its own refill, staging and drain
  # wires. The router's own logic spills into the strips too, so they are
  # sized to fill only part of their tracks.
  set middle [snap_rows [expr {$lookup_wires / $tracks_per_um}]]
  set overflow 0
  if {$middle > $channel_limit} {
    set middle [expr {floor($channel_limit / (2 * $row_height)) * 2 * $row_height}]
    set overflow [expr {$lookup_wires - int($middle * $tracks_per_um)}]
  }
  set strip_wires [expr {$outer_wires + $overflow}]
  set strip_height [expr {$strip_wires / ($tracks_per_um * $strip_track_use)}]

  # North and south strips: the larger of their track count and the room for
  # their own logic. West and east strips then share, by their logic, the
  # width that brings the whole top to the utilization target, but never
  # less than their own minimum and the SRAMs. Each sizes the other, so the
  # sizing runs in a few passes.
  set columns [expr {2 * $part_width + $vertical_channel}]
  set keepout [expr {4 * ($part_width + 2 * $partition_halo) * ($part_height + 2 * $partition_halo) \
    + $sram_room * ($sram_stack + 2 * $macro_halo)}]
  if {$middle_channel_free} {
    set keepout [expr {$keepout + ($columns + 2 * $partition_halo) * $middle}]
  }
  set needed   [expr {$planned_area / $utilization_target}]
  set west_logic [dict get $strip_area west]
  set east_logic [dict get $strip_area east]
  set west  [snap_up $strip_minimum [expr {8 * $site_width}]]
  set east  [snap_up [expr {$sram_room + $strip_minimum}] [expr {8 * $site_width}]]
  # The channel between the east partition column and the engine SRAMs'
  # halo holds no rows either when sram_channel_free is set, so it joins the
  # keep-out; its width follows the east strip's.
  proc sram_channel_area {east} {
    if {!$::sram_channel_free || $::sram_room == 0} {
      return 0.0
    }
    set channel [expr {max(0.0, $east - $::sram_room - $::partition_halo)}]
    return [expr {$channel * ($::sram_stack + 2 * $::macro_halo)}]
  }
  set part_keepout $keepout
  for {set pass 0} {$pass < 6} {incr pass} {
    set width  [expr {$west + $columns + $east}]
    set north [snap_rows [expr {max($strip_minimum, $strip_height, \
      [dict get $strip_area north] / $width)}]]
    set south [snap_rows [expr {max($strip_minimum, $strip_height, \
      [dict get $strip_area south] / $width)}]]
    set height [expr {$south + 2 * $part_height + $middle + $north}]
    set keepout [expr {$part_keepout + [sram_channel_area $east]}]
    set sides  [expr {($needed + $keepout) / $height - $columns}]
    set east_share [expr {$west_logic + $east_logic > 0 ? $east_logic / ($west_logic + $east_logic) : 0.5}]
    set east [snap_up [expr {max($sram_room + $strip_minimum, $east_share * $sides)}] [expr {8 * $site_width}]]
    set west [snap_up [expr {max($strip_minimum, $sides - $east)}] [expr {8 * $site_width}]]
  }

  # A variant of a released level keeps the release's strips
  if {[info exists kept_strips]} {
    lassign $kept_strips west east north south
  }
  set width  [expr {$west + $columns + $east}]
  set height [expr {$south + 2 * $part_height + $middle + $north}]
  set keepout [expr {$part_keepout + [sram_channel_area $east]}]

  set core_llx $core_margin
  set core_lly $core_margin
  set core_urx [expr {$core_margin + $width}]
  set core_ury [expr {$core_margin + $height}]
  initialize_floorplan \
    -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # Partition corners sit on the M4 and M5 pitch of 48 nm in x, and on the
  # common M4 and M6 period in y
  set west_x  [snap_up [expr {$core_llx + $west}] 0.048]
  set east_x  [expr {$west_x + $part_width + $vertical_channel}]
  set south_y [snap_up [expr {$core_lly + $south}] $track_period]
  set north_y [snap_up [expr {$south_y + $part_height + $middle}] $track_period]
  set corners [dict create NW [list $west_x $north_y] NE [list $east_x $north_y] \
    SW [list $west_x $south_y] SE [list $east_x $south_y]]

  # Engine SRAMs across the middle channel on the east edge
  set middle_y [expr {$south_y + $part_height + $middle / 2}]
  set y [snap_up [expr {$middle_y - $sram_stack / 2}] 0.048]
  set sram_x [expr {$core_urx - $sram_width}]
  set sram_bottom $y
  foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $sram_gap}]
  }
  set y [expr {$y - $sram_gap}]
  set soft_blockages {}
  if {[llength $srams] > 0} {
    lappend soft_blockages [list [expr {$sram_x - $macro_halo - $sram_pin_strip}] $sram_bottom \
      [expr {$sram_x - $macro_halo}] $y]
  }

  # Rows are cut around the SRAMs by their own halo before the partitions
  # are placed, since the taps cut them around every macro by the partition
  # halo.
  if {[llength $srams] > 0} {
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  }

  # Partitions, mirrored by slot
  foreach inst $partitions slot $partition_slots {
    lassign $slot corner orientation
    place_macro -macro_name [$inst getName] -location [dict get $corners $corner] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }

  # The middle channel between the partition columns carries the lookup and
  # response wires of all four banks and takes no cells: its rows are cut
  # back to the strips on either side before the taps go in.
  if {$middle_channel_free} {
    set left   [to_dbu $west_x]
    set right  [to_dbu [expr {$east_x + $part_width}]]
    set bottom [to_dbu [expr {$south_y + $part_height}]]
    set top    [to_dbu $north_y]
    set halo   [to_dbu $partition_halo]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set step   [$row getSpacing]
      set site   [$row getSite]
      set orient [$row getOrient]
      set name   [$row getName]
      set west_sites [expr {($left - $halo - [$box xMin]) / $step}]
      set east_start [expr {[$box xMin] + (($right + $halo - [$box xMin] + $step - 1) / $step) * $step}]
      set east_sites [expr {([$box xMax] - $east_start) / $step}]
      odb::dbRow_destroy $row
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
      }
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
      }
    }
  }

  # Beside the engine SRAMs, the channel between the east partition column
  # and the SRAMs' halo is a few microns wide, and the core straps that
  # fall in it lie inside one halo or the other, so its rails drew their
  # supply from far away. Its rows are cut back to the partition column.
  if {$sram_channel_free && [llength $srams] > 0} {
    set column_east [to_dbu [expr {$east_x + $part_width}]]
    set bottom [to_dbu [expr {$sram_bottom - $macro_halo}]]
    set top    [to_dbu [expr {$y + $macro_halo}]]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $column_east} {
        continue
      }
      set step   [$row getSpacing]
      set sites  [expr {($column_east - [$box xMin]) / $step}]
      set site   [$row getSite]
      set orient [$row getOrient]
      set name   [$row getName]
      set x      [$box xMin]
      set row_y  [$box yMin]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_cut $site $x $row_y $orient HORIZONTAL $sites $step
      }
    }
  }

  # Ports by edge. On the south edge the core clock and reset stand where the
  # vertical channel meets it, the scan chains' ports to the west and the
  # register port with its clock and reset to the east, beside the
  # configuration domain.
  set channel_x [expr {$west_x + $part_width + $vertical_channel / 2}]
  set pin_groups {}
  foreach side $pin_sides {
    lassign $side edge patterns
    if {$edge in {left right}} {
      lappend pin_groups [list $edge $core_lly $core_ury $patterns]
    } elseif {$edge eq "top"} {
      lappend pin_groups [list $edge $core_llx $core_urx $patterns]
    }
  }
  lappend pin_groups \
    [list bottom [expr {$channel_x - 3}] [expr {$channel_x + 3}] {clk_core rst_core_n}] \
    [list bottom $core_llx [expr {$channel_x - 4}] {scan_in* scan_out* scan_mode}] \
    [list bottom [expr {$channel_x + 4}] $core_urx {cfg_* clk_cfg rst_cfg_n}]

  set utilization [expr {$planned_area / ($width * $height - $keepout)}]
  set outline_report [list \
    "partition" [format "%.3f x %.3f um" $part_width $part_height] \
    "lookup wires, all banks" $lookup_wires \
    "outer wires, one bank" $outer_wires \
    "tracks per um" [format "%.1f" $tracks_per_um] \
    "middle channel" [format "%.2f um" $middle] \
    "lookups over the strips" $overflow \
    "vertical channel" [format "%.2f um" $vertical_channel] \
    "west strip" [format "%.2f um" $west] \
    "east strip" [format "%.2f um" $east] \
    "north strip" [format "%.2f um" $north] \
    "south strip" [format "%.2f um" $south] \
    "strip logic west" [format "%.0f um2" [dict get $strip_area west]] \
    "strip logic east" [format "%.0f um2" [dict get $strip_area east]] \
    "strip logic north" [format "%.0f um2" [dict get $strip_area north]] \
    "strip logic south" [format "%.0f um2" [dict get $strip_area south]] \
    "logic elsewhere" [format "%.0f um2" [dict get $strip_area elsewhere]] \
    "core" [format "%.3f x %.3f um" $width $height] \
    "aspect, height over width" [format "%.3f" [expr {$height / $width}]] \
    "SRAM channel without rows" [format "%.1f um2" [sram_channel_area $east]] \
    "keep-out with halo" [format "%.1f um2" $keepout] \
    "planned utilization" [format "%.1f %%" [expr {100 * $utilization}]]]
}

# ---- Taps and keep-outs -----------------------------------------------------

# Rows are cut around every macro by its halo (at the top, the SRAMs' rows
# were cut by their own larger halo before the partitions were placed), so
# utilization (cells over placeable area) is measured over the rows that
# remain. Halos are closed to global placement too.
proc halo_of {inst} {
  if {[[$inst getMaster] getName] eq $::partition_master} {
    return $::partition_halo
  }
  return $::macro_halo
}

# The blockages stop short of the halo by an endcap and a site, since row
# ends are snapped to sites and their endcaps must not lie under a blockage.
set endcap_room [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] + [to_dbu $site_width]}]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set grow [expr {[to_dbu [halo_of $inst]] - $endcap_room}]
  create_blockage -region [list \
    [microns [expr {max([$box xMin] - $grow, [$core_box xMin])}]] \
    [microns [expr {max([$box yMin] - $grow, [$core_box yMin])}]] \
    [microns [expr {min([$box xMax] + $grow, [$core_box xMax])}]] \
    [microns [expr {min([$box yMax] + $grow, [$core_box yMax])}]]]
}

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

foreach blockage $soft_blockages {
  create_blockage -region $blockage -soft
}

# ---- Pins -------------------------------------------------------------------

# A variant of a released level takes the release's signal pins as they
# stand in its DEF, shape for shape, since the pin placer's choice follows
# the netlist and would move them.
proc copy_pins {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no PINS section in $def_file"
  }
  set entry {\n    - (\S+) \+ NET [^\n]*\n      \+ PORT\n        \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n        \+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {- name layer x1 y1 x2 y2 x y} [regexp -all -inline $entry $pins] {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def_file is not a port of this design"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[$::block getTech] findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports [llength [lmap bterm [$::block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
  if {$copied != $signal_ports} {
    error "$def_file places $copied pins of $signal_ports ports"
  }
}

if {[info exists kept_pins]} {
  copy_pins $kept_pins
} else {
  foreach group $pin_groups {
    lassign $group edge begin end patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "pin group $patterns matches no port"
    }
    set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
  }
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -corner_avoidance $core_margin -min_distance $pin_min_tracks -min_distance_in_tracks
}

# ---- Report -----------------------------------------------------------------

set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan swap growth" $scan_delta]
puts $report [format "%-28s %12.2f" "repair allowance" $area_allowance]
puts $report [format "%-28s %12.1f um2" "planned cell area" $planned_area]
foreach {label value} $outline_report {
  puts $report [format "%-28s %12s" $label $value]
}
close $report
puts [read [open $report_dir/floorplan.rpt]]

save_stage
