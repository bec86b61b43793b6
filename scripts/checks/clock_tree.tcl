# ----------------------------------------------------------------------------
# clock_tree.tcl : core insertion delay and skew across levels
# ----------------------------------------------------------------------------

set check_name clock_tree
source [file join [file dirname [info script]] load_flat.tcl]

set clock_name     [check_env CHECK_CLOCK clk_core]
set latency_limit  [check_env CHECK_LATENCY_LIMIT 595]
set skew_limit     [check_env CHECK_SKEW_LIMIT 100]
set top_budget     [check_env CHECK_TOP_BUDGET 300]
set inside_budget  [check_env CHECK_INSIDE_BUDGET 295]

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  check_fail "no clock $clock_name in $sdc_files"
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of the rising edge at each clock pin of a register or macro,
# with the late derate of the constraints.
lassign [clock_network $clock] tree_pins sinks entries
if {[llength $sinks] == 0} {
  check_fail "$clock_name reaches no register"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value < -1e20 || $value > 1e20} {
    check_fail "no arrival of [get_full_name $pin]"
  }
  return $value
}

set latest ""
set earliest ""
set sink_count 0
set macro_count 0
set by_copy [dict create]
foreach pin $sinks {
  set value [arrival $pin]
  set name [get_full_name $pin]
  incr sink_count
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    incr macro_count
  }
  if {$latest eq "" || $value > [lindex $latest 0]} {
    set latest [list $value $name]
  }
  if {$earliest eq "" || $value < [lindex $earliest 0]} {
    set earliest [list $value $name]
  }
  foreach copy $partition_copies {
    if {[string first "$copy/" $name] == 0} {
      dict lappend by_copy $copy $value
    }
  }
}

set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# ============================================================================
# Split at the partition clock pins
# ============================================================================

# The boundary arrival is taken at the first leaf pins behind each copy's
# clock port, so it includes the short wire inside the pin.
set lines {}
set worst_top 0.0
set worst_inside 0.0
foreach copy $partition_copies {
  if {![dict exists $entries $copy] || ![dict exists $by_copy $copy]} {
    check_fail "$clock_name does not reach into $copy"
  }
  set entry_arrivals [lmap pin [dict get $entries $copy] {arrival $pin}]
  set entry_late  [tcl::mathfunc::max {*}$entry_arrivals]
  set entry_early [tcl::mathfunc::min {*}$entry_arrivals]
  set inside [expr {[tcl::mathfunc::max {*}[dict get $by_copy $copy]] - $entry_early}]
  set worst_top [expr {max($worst_top, $entry_late)}]
  set worst_inside [expr {max($worst_inside, $inside)}]
  lappend lines [format "%-12s to pin %7.1f ps   inside %7.1f ps   sinks %6d" $copy $entry_late $inside \
    [llength [dict get $by_copy $copy]]]
}

# ============================================================================
# Report
# ============================================================================

puts [format "%-24s %s" clock $clock_name]
puts [format "%-24s %s" corner $corner]
puts [format "%-24s %s" parasitics $parasitics]
puts [format "%-24s %d (%d macro clock pins)" sinks $sink_count $macro_count]
puts [format "%-24s %d" "tree pins" [llength $tree_pins]]
puts [format "%-24s %.1f ps at %s" "latest arrival" [lindex $latest 0] [lindex $latest 1]]
puts [format "%-24s %.1f ps at %s" "earliest arrival" [lindex $earliest 0] [lindex $earliest 1]]
foreach line $lines {
  puts $line
}
if {[llength $partition_copies] > 0} {
  puts [format "%-24s %.1f ps (budget %s)" "top to partition pins" $worst_top $top_budget]
  puts [format "%-24s %.1f ps (budget %s)" "inside partitions" $worst_inside $inside_budget]
}

set passed [expr {$insertion <= $latency_limit && $skew <= $skew_limit && $parasitics ne "none"}]
set figure [format "insertion %.0f ps (limit %s), skew %.0f ps (limit %s) over %d clock pins" \
  $insertion $latency_limit $skew $skew_limit $sink_count]
if {[llength $partition_copies] > 0} {
  append figure [format ", split %.0f + %.0f ps" $worst_top $worst_inside]
}
if {$parasitics eq "none"} {
  append figure ", no parasitics read"
}

write_result [list \
  "verdict [expr {$passed ? "PASS" : "FAIL"}]" \
  "insertion_ps $insertion" \
  "skew_ps $skew" \
  "top_ps $worst_top" \
  "inside_ps $worst_inside" \
  "note $figure"]
puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: $figure"
exit [expr {$passed ? 0 : 1}]
