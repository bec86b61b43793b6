# ----------------------------------------------------------------------------
# clock_slew.tcl : slew at every pin of the clock trees
# ----------------------------------------------------------------------------

set check_name clock_slew

# Clock-path limits are recorded as the constraints set them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_flat.tcl]

set mode [check_env CHECK_MODE]

if {[llength $clock_path_limits] == 0} {
  set figure "$mode $corner: no set_max_transition -clock_path in $sdc_files"
  write_result [list "verdict PASS" "pins 0" "over 0" "note $figure"]
  puts "PASS $check_name: $figure"
  exit 0
}

# ============================================================================
# Limits by clock
# ============================================================================

# Each entry: clock name, transition (rise, fall or both), limit in ps
set limits {}
foreach call $clock_path_limits {
  set value ""
  set objects {}
  set transitions {rise fall}
  foreach word $call {
    switch -- $word {
      -clock_path {}
      -rise { set transitions {rise} }
      -fall { set transitions {fall} }
      default {
        if {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$value eq ""} {
    check_fail "no value in set_max_transition $call"
  }
  set clocks [get_clocks -quiet $objects]
  if {[llength $clocks] == 0} {
    check_fail "set_max_transition -clock_path names no clock: $call"
  }
  foreach clock $clocks {
    foreach transition $transitions {
      lappend limits [list [get_name $clock] $transition $value]
    }
  }
}

# ============================================================================
# Slews
# ============================================================================

set checked 0
set over {}
set worst_margin ""
foreach clock_name [lsort -unique [lmap limit $limits {lindex $limit 0}]] {
  set clock [get_clocks $clock_name]
  lassign [clock_network $clock] tree_pins sinks entries
  if {[llength $tree_pins] == 0} {
    check_fail "clock $clock_name has no tree pins"
  }
  foreach limit [lsearch -all -inline -index 0 $limits $clock_name] {
    lassign $limit - transition value
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max_$transition]
      if {![string is double -strict $slew]} {
        check_fail "no slew at [get_full_name $pin]"
      }
      incr checked
      set margin [expr {$value - $slew}]
      if {$worst_margin eq "" || $margin < [lindex $worst_margin 0]} {
        set worst_margin [list $margin $slew $value [get_full_name $pin] $transition]
      }
      if {$margin < 0} {
        lappend over [list $margin [get_full_name $pin] $transition $slew $value]
      }
    }
  }
}

foreach item [lrange [lsort -real -index 0 $over] 0 19] {
  lassign $item margin name transition slew value
  puts [format "  %-60s %-4s %7.1f ps, limit %s" $name $transition $slew $value]
}

lassign $worst_margin margin slew value name transition
set passed [expr {[llength $over] == 0 && $parasitics ne "none"}]
set figure [format "%s %s: %d of %d clock pin slews over the limit, worst %.1f ps against %s at %s" \
  $mode $corner [llength $over] $checked $slew $value $name]
if {$parasitics eq "none"} {
  append figure ", no parasitics read"
}
write_result [list \
  "verdict [expr {$passed ? "PASS" : "FAIL"}]" \
  "pins $checked" \
  "over [llength $over]" \
  "worst_slew_ps $slew" \
  "note $figure"]
puts "[expr {$passed ? "PASS" : "FAIL"}] $check_name: $figure"
exit [expr {$passed ? 0 : 1}]
