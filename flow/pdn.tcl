# ----------------------------------------------------------------------------
# pdn.tcl : power grid
# ----------------------------------------------------------------------------

source flow/load.tcl

# ---- Supply nets ------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard-cell grid -----------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ---- Macro grids ------------------------------------------------------------

# The SRAMs bring M4 straps, reached from the M5 straps that cross them. The
# grid's halo stays inside the rows' own keep-out.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# A partition's view leaves its edge band and its empty areas open, and the
# core's straps on the partition's supply layer ran into those openings,
# where their vias stood beside the block grid's own (V6 spacing). That
# layer is closed over each partition and its halo while the grid is built.
# The layers below keep their straps up to the halo, so that the rails
# beside a partition keep their vias.
set strap_blockages {}
foreach block_grid $pdn_block_grids {
  lassign $block_grid cells lower upper cut_pitch halo
  define_pdn_grid -name block -voltage_domains CORE -macro -cells $cells -halo $halo
  add_pdn_connect -grid block -layers [list $lower $upper] -cut_pitch $cut_pitch

  set layer [[$block getTech] findLayer $lower]
  foreach inst [masters_matching $cells] {
    set box [$inst getBBox]
    set grow [to_dbu $halo]
    lappend strap_blockages [odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}

pdngen

foreach blockage $strap_blockages {
  odb::dbObstruction_destroy $blockage
}

# ---- Check ------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

save_stage
