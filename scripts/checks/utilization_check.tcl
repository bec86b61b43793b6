# ----------------------------------------------------------------------------
# utilization_check.tcl : final utilization of a level against its target
# ----------------------------------------------------------------------------

set check_name utilization

proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

# Target as a fraction of the placeable area
proc fraction {value origin} {
  if {![string is double -strict $value] || $value <= 0 || $value >= 1} {
    check_fail "utilization target '$value' of $origin is not a fraction"
  }
  return $value
}

set level      [check_env CHECK_LEVEL]
set check_name utilization_$level
set database   [check_env CHECK_DB]
set settings   [check_env CHECK_SETTINGS]

# Half a point either way
set band 0.005

# ---- Target -----------------------------------------------------------------

# The settings are read as the flow reads them, in an interpreter of their own
if {![file isfile $settings]} {
  check_fail "missing settings $settings"
}
set reader [interp create]
if {[catch {$reader eval [list source $settings]} message]} {
  check_fail "cannot read $settings: $message"
}
if {![$reader eval {info exists utilization_target}]} {
  check_fail "no utilization_target in $settings"
}
set target [$reader eval {set utilization_target}]
interp delete $reader
set target [fraction $target $settings]
if {[info exists ::env(CHECK_UTILIZATION_TARGET)] && $::env(CHECK_UTILIZATION_TARGET) ne ""} {
  set target [fraction $::env(CHECK_UTILIZATION_TARGET) CHECK_UTILIZATION_TARGET]
}

# ---- Final layout -----------------------------------------------------------

if {![file isfile $database]} {
  check_fail "missing database $database"
}
if {[catch {read_db $database} message]} {
  check_fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "$database holds no block"
}

source [file join [file dirname [info script]] .. utilization.tcl]
if {[catch {utilization_figures $block} figures]} {
  check_fail "$database: $figures"
}
if {[dict get $figures cells] == 0} {
  check_fail "$database holds no standard cells"
}

# ---- Spare cells ------------------------------------------------------------

# Islands of spare cells and their ties stay out of the figure that the band
# judges. Ties are no part of the cell area above, the other spares are.
set dbu_square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set spare_cells 0
set spare_area 0.0
set spare_counted 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_i\d+_\w+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu_square}]
  set spare_area [expr {$spare_area + $area}]
  if {[$master getType] eq "CORE"} {
    set spare_counted [expr {$spare_counted + $area}]
  }
  incr spare_cells
}
set cell_area [expr {[dict get $figures cell_area] - $spare_counted}]
set row_area  [dict get $figures row_area]

# ---- Verdict ----------------------------------------------------------------

set utilization [expr {$cell_area / $row_area}]
set low  [expr {$target - $band}]
set high [expr {$target + $band}]
set passed [expr {$utilization >= $low && $utilization <= $high}]

puts [format "%-22s %10d" "standard cells" [dict get $figures cells]]
puts [format "%-22s %10.1f um2" "cell area" [dict get $figures cell_area]]
puts [format "%-22s %10.1f um2" "placeable area" $row_area]
if {$spare_cells > 0} {
  puts [format "%-22s %10d" "spare cells" $spare_cells]
  puts [format "%-22s %10.1f um2" "spare area" $spare_area]
  puts [format "%-22s %10.1f um2" "cell area less spares" $cell_area]
  puts [format "spares %s: %.1f um2 in %d cells, %.2f %% of the placeable area, %.2f %% of the standard-cell area" \
    $check_name $spare_area $spare_cells [expr {100 * $spare_area / $row_area}] \
    [expr {100 * $spare_area / ($cell_area + $spare_area)}]]
}

set figure [format "%.2f %% of the placeable area (%.1f of %.1f um2), target %.1f %%, band %.1f to %.1f %%" \
  [expr {100 * $utilization}] $cell_area $row_area \
  [expr {100 * $target}] [expr {100 * $low}] [expr {100 * $high}]]
if {$spare_cells > 0} {
  append figure ", spare cells left out"
}
puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: $figure"
exit [expr {$passed ? 0 : 1}]
