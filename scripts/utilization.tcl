# ----------------------------------------------------------------------------
# utilization.tcl : standard-cell utilization over the placeable area
# ----------------------------------------------------------------------------

# Standard-cell area without taps, endcaps, fill and decap, over the area of
# the placement rows. Rows are cut around every SRAM and partition by its
# halo, so their area is the core less those footprints, and channels count.
proc utilization_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]

  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cells
  }

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * double([$box getDY])}]
  }
  if {$row_area == 0} {
    error "no placement rows"
  }

  set core [$block getCoreArea]
  return [dict create \
    cells       $cells \
    cell_area   [expr {$cell_area / $square}] \
    row_area    [expr {$row_area / $square}] \
    core_area   [expr {[$core dx] * double([$core dy]) / $square}] \
    utilization [expr {$cell_area / $row_area}]]
}

proc report_utilization {block} {
  set figures [utilization_figures $block]
  puts [format "%-22s %10d" "standard cells" [dict get $figures cells]]
  puts [format "%-22s %10.1f um2" "cell area" [dict get $figures cell_area]]
  puts [format "%-22s %10.1f um2" "placeable area" [dict get $figures row_area]]
  puts [format "%-22s %10.1f um2" "core area" [dict get $figures core_area]]
  puts [format "%-22s %10.1f %%" "utilization" [expr {100 * [dict get $figures utilization]}]]
  return $figures
}

# Run alone, it reads the database that DESIGN_IN names
if {[info exists ::env(DESIGN_IN)] && [[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DESIGN_IN)
  report_utilization [ord::get_db_block]
}
