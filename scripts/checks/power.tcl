# ----------------------------------------------------------------------------
# power.tcl : standard-cell power of one activity window
# ----------------------------------------------------------------------------

set check_name power
source [file join [file dirname [info script]] load_flat.tcl]

set vcd   [check_env CHECK_VCD]
set scope [check_env CHECK_VCD_SCOPE]
set least_annotated [check_env CHECK_LEAST_ANNOTATED 95]

if {![file isfile $vcd]} {
  check_fail "missing activity file $vcd"
}

# ============================================================================
# Activity
# ============================================================================

read_vcd -scope $scope $vcd
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  check_fail "no annotation counts in the timer's report"
}
set annotated_pct [expr {100.0 * $annotated / max($annotated + $unannotated, 1)}]
if {$annotated_pct < $least_annotated} {
  check_fail [format "only %.1f %% of pins take their activity from %s" $annotated_pct $vcd]
}

# ============================================================================
# Power
# ============================================================================

with_output_to_variable power_json {
  report_power -format json -digits 6
}
# Groups are capitalized in the report, their figures are not
set group ""
foreach line [split $power_json "\n"] {
  if {[regexp {^\s*"([A-Z]\w*)":} $line -> name]} {
    set group $name
  } elseif {$group ne "" && [regexp {^\s*"total":\s*([-+0-9.eE]+)} $line -> value]} {
    set watts($group) $value
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![info exists watts($group)]} {
    check_fail "no $group group in the power report"
  }
}

# Macros and pads are left out, so the figure is the standard cells alone
set standard_mw [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
set macro_mw    [expr {1000.0 * $watts(Macro)}]

puts [format "%-24s %s" corner $corner]
puts [format "%-24s %s" parasitics $parasitics]
puts [format "%-24s %s under %s" activity $vcd $scope]
puts [format "%-24s %.1f %% of pins" annotated $annotated_pct]
foreach group {Sequential Combinational Clock Macro} {
  puts [format "%-24s %10.4f mW" [string tolower $group] [expr {1000.0 * $watts($group)}]]
}
puts [format "%-24s %10.4f mW" "standard cells" $standard_mw]

set verdict [expr {$parasitics eq "none" ? "FAIL" : "PASS"}]
write_result [list \
  "verdict $verdict" \
  "standard_mw $standard_mw" \
  "macro_mw $macro_mw" \
  "annotated_pct $annotated_pct" \
  "parasitics $parasitics" \
  "note [format "%.4f mW standard cells at %s from %s" $standard_mw $corner [file tail $vcd]]"]
puts [format "%s %s: %.4f mW standard cells at %s, parasitics %s" $verdict $check_name $standard_mw $corner $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
