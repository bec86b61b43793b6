# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold on the flat design
# ----------------------------------------------------------------------------

set check_name flat_timing
source [file join [file dirname [info script]] load_flat.tcl]

set mode [check_env CHECK_MODE]

# ============================================================================
# Slack
# ============================================================================

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    check_fail "no constrained path in mode $mode at $corner"
  }
}

puts [format "%-12s %s" mode $mode]
puts [format "%-12s %s" corner $corner]
puts [format "%-12s %s" parasitics $parasitics]
puts [format "%-12s %9.1f ps   total %10.1f ps" setup $setup $setup_total]
puts [format "%-12s %9.1f ps   total %10.1f ps" hold $hold $hold_total]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set passed [expr {$setup >= 0 && $hold >= 0 && $parasitics ne "none"}]
set figure [format "%s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
if {$parasitics eq "none"} {
  append figure ", no parasitics read"
}
write_result [list \
  "verdict [expr {$passed ? "PASS" : "FAIL"}]" \
  "setup_ps $setup" \
  "hold_ps $hold" \
  "setup_total_ps $setup_total" \
  "hold_total_ps $hold_total" \
  "note $figure"]
puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: $figure"
exit [expr {$passed ? 0 : 1}]
