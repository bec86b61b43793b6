# ----------------------------------------------------------------------------
# handoff_sdc.tcl : hand-off constraints resolved on the final layout
# ----------------------------------------------------------------------------

set check_name handoff_sdc

proc sdc_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    sdc_fail "$name is not set"
  }
  return $::env($name)
}

proc sdc_fail {message} {
  set label $::check_name
  if {[info exists ::top] && [info exists ::mode]} {
    append label " $::top $::mode"
  }
  puts "FAIL $label: $message"
  if {[info exists ::env(CHECK_RESULT)] && $::env(CHECK_RESULT) ne ""} {
    set channel [open $::env(CHECK_RESULT) w]
    puts $channel "verdict FAIL"
    puts $channel "note $message"
    close $channel
  }
  if {[info exists ::step] && $::step eq "resolve" && [info exists ::sdc_out]} {
    file delete -force $::sdc_out
  }
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    sdc_fail "missing $path"
  }
  return $path
}

# Errors fail at once, and the warnings are returned
proc logged_read {log command path} {
  log_begin $log
  set failed [catch {$command $path} message]
  log_end
  if {$failed} {
    sdc_fail "$path does not read: [lindex [split $message \n] 0]"
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set warnings {}
  foreach line $lines {
    if {[regexp -nocase {^\[?error} $line]} {
      sdc_fail "$path: $line"
    }
    if {[regexp -nocase {^\[?warning} $line]} {
      lappend warnings [string trim $line]
    }
  }
  return [lsort -unique $warnings]
}

proc dict_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# The worst path of each capture clock, with its slack, start and end
proc worst_paths {paths} {
  set worst [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "" ? "none" : [get_name $clock]}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      dict set worst $group [list $slack $start $end]
    }
  }
  return $worst
}

proc write_figures {lines} {
  set channel [open [sdc_env CHECK_RESULT] w]
  puts $channel [join $lines \n]
  close $channel
}

# A result or a resolved file of an earlier session never stands for this one
if {[info exists ::env(CHECK_RESULT)]} {
  file delete -force $::env(CHECK_RESULT)
}

set step    [sdc_env HANDOFF_SDC_STEP]
set top     [sdc_env CHECK_TOP]
set mode    [sdc_env CHECK_MODE]
set corner  [sdc_env CHECK_CORNER]
set sdc_in  [sdc_env CHECK_SDC]
set sdc_out [sdc_env HANDOFF_SDC_OUT]
file delete -force $sdc_out
if {$step ni {resolve check}} {
  sdc_fail "HANDOFF_SDC_STEP is $step, not resolve or check"
}

# A failed resolving session is reported here, by its note
if {$step eq "check"} {
  set reference_file [need_file [sdc_env HANDOFF_SDC_REFERENCE]]
  set channel [open $reference_file]
  set reference_lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $reference_lines end] ne "verdict DONE"} {
    set note [lsearch -inline -glob $reference_lines "note *"]
    sdc_fail "the resolving session failed[expr {$note eq "" ? "" : ": [string range $note 5 end]"}]"
  }
}
need_file $sdc_in

# ============================================================================
# Libraries
# ============================================================================

set libraries [lsort [glob -nocomplain [sdc_env CELLS_DIR]/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libraries] == 0} {
  sdc_fail "no $corner libraries in $::env(CELLS_DIR)"
}
foreach macro [sdc_env CHECK_MACROS] {
  lappend libraries [sdc_env PLATFORM_DIR]/lib/NLDM/$macro.lib
}
if {[info exists ::env(HANDOFF_SDC_BLOCK_LIBERTY)]} {
  lappend libraries {*}$::env(HANDOFF_SDC_BLOCK_LIBERTY)
}
foreach library $libraries {
  read_liberty [need_file $library]
}

# ============================================================================
# Layout and parasitics
# ============================================================================

set design [need_file [sdc_env HANDOFF_SDC_DESIGN]]
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  if {[catch {link_design $top} message]} {
    sdc_fail "$top does not link: $message"
  }
}
if {[get_cells -quiet *] eq ""} {
  sdc_fail "$design holds no instance of $top"
}

# Parasitics of another layout name pins that this one lacks
set spef [need_file [sdc_env CHECK_SPEF]]
set warnings [logged_read [file rootname $sdc_out]_spef.log read_spef $spef]
if {[llength $warnings] > 0} {
  sdc_fail "$spef does not fit $design, [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# ============================================================================
# Constraints
# ============================================================================

# The resolved file may raise only the warnings that the committed one
# raised on the same layout, since a name that matches nothing drops its
# constraint with no more than a warning.
set read_log [file rootname $sdc_out]_read.log

switch $step {
  resolve {
    # Port budgets take their reference register from the built tree, as in
    # the flow behind clock tree synthesis and in sign-off.
    set ::clock_tree_built 1
    set warnings [logged_read $read_log read_sdc $sdc_in]
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $sdc_out

    # A banner of its own in place of the writer's stamp and library list
    set channel [open $sdc_out]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $sdc_out w]
    puts $channel "# [string repeat - 76]"
    puts $channel "# [file tail $sdc_out] : $top, $mode mode, resolved on the final layout"
    puts $channel "# [string repeat - 76]"
    puts $channel ""
    puts $channel "# Port delays count from the clock pin of the register nearest the mean"
    puts $channel "# clock arrival at $corner."
    foreach line $lines {
      if {![regexp {^# (generated-by|libraries):} $line]} {
        puts $channel $line
      }
    }
    close $channel
  }
  check {

    # The resolved file must stand without the sign-off helper
    set channel [open $sdc_in]
    set text [read $channel]
    close $channel
    set number 0
    foreach line [split $text \n] {
      incr number
      if {[regexp {^\s*source\M} $line]} {
        sdc_fail "$sdc_in sources another file at line $number"
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival} $line] && ![string match "#*" [string trim $line]]} {
        sdc_fail "$sdc_in calls the sign-off helper at line $number"
      }
    }

    set warnings [logged_read $read_log read_sdc $sdc_in]
    if {[info commands at_mean_arrival] ne ""} {
      sdc_fail "the sign-off helper was loaded while $sdc_in was read"
    }

    # A second copy, written as the first was, counts what the timer holds
    write_sdc -digits 6 $sdc_out
  }
}

# ============================================================================
# Figures
# ============================================================================

set figures [list "top $top" "mode $mode" "corner $corner"]

# Clocks
foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
  set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
  lappend figures [format "clock %s period %.3f waveform {%s} sources {%s} propagated %s" [get_name $clock] \
    [get_property $clock period] [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}] \
    $sources [get_property $clock is_propagated]]
}

# Constraints by command, as the timer writes them back
set channel [open $sdc_out]
set written [split [read $channel] \n]
close $channel
set commands [dict create]
foreach line $written {
  if {[regexp {^([a-z_]+)\M} $line -> command]} {
    dict incr commands $command
  }
}
foreach command [lsort [dict keys $commands]] {
  lappend figures "command $command [dict get $commands $command]"
}

# Port delays by value of one port, edge and side each, since the writer
# joins or splits rise and fall, min and max as it sees fit
set delays [dict create]
set delayed_ports [dict create input {} output {}]
set references [dict create]
set unreferenced 0
foreach line $written {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> kind value options]} {
    continue
  }
  set edges [expr {[regexp -- {-(rise|fall)\M} $options] ? 1 : 2}]
  set sides {min max}
  regexp -- {-(min|max)\M} $options -> sides
  set values 0
  foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $options] {
    incr values [expr {$edges * [llength $names]}]
    dict lappend delayed_ports $kind {*}$names
  }
  foreach side $sides {
    dict incr delays "$kind $side count" $values
    dict set delays "$kind $side total" [expr {[dict_value $delays "$kind $side total" 0.0] + $value * $values}]
  }
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> clock pin]} {
    dict set references $clock [lsort -unique [concat [dict_value $references $clock {}] [list $pin]]]
  } else {
    incr unreferenced
  }
}
foreach kind {input output} {
  set ports($kind) [llength [lsort -unique [dict get $delayed_ports $kind]]]
  foreach side {min max} {
    set count [dict_value $delays "$kind $side count" 0]
    lappend figures [format "delays %s %s %d %.3f" $kind $side $count [dict_value $delays "$kind $side total" 0.0]]
  }
}
# A netlist read from Verilog keeps the flat instance names with their
# divider escaped, which the layout database does not.
dict for {clock pins} $references {
  lappend figures "reference $clock [string map {\\/ /} [join $pins ,]]"
}
lappend figures "reference none $unreferenced"
foreach warning $warnings {
  lappend figures "warning $warning"
}

# Worst setup of the design, and worst setup and hold at the ports by clock
set setup [worst_slack -max]
if {![string is double -strict $setup] || abs($setup) > 1e20} {
  sdc_fail "no constrained path at $corner"
}
lappend figures [format "slack setup design all %.3f" $setup]

foreach {check delay} {setup max hold min} {
  foreach {side ends} [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
    set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    dict for {group worst} [worst_paths $paths] {
      lassign $worst slack start end
      set port [expr {$side eq "input" ? $start : $end}]
      lappend figures [format "slack %s %s %s %.3f %s" $check $side $group $slack $port]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$step eq "resolve"} {
  if {$ports(input) + $ports(output) == 0} {
    sdc_fail "$sdc_out holds no port delay"
  }
  if {$unreferenced > 0} {
    sdc_fail "$unreferenced port delay lines in $sdc_out have no reference register"
  }
  lappend figures "verdict DONE"
  write_figures $figures
  puts [format "DONE %s %s %s: %d inputs and %d outputs timed from a reference register, setup %.1f ps at %s" \
    $check_name $top $mode $ports(input) $ports(output) $setup $corner]
  exit 0
}

# The resolving session's figures, line by line, against this session's
set tolerance [sdc_env HANDOFF_SDC_TOLERANCE]
set expected [dict create]
set allowed {}
set number 0
foreach line [lrange $reference_lines 0 end-1] {
  incr number
  if {[string match "warning *" $line]} {
    lappend allowed $line
  } elseif {[regexp {^(top|mode|corner) \S+$} $line]} {
    dict set expected $line [list exact $line]
  } elseif {[regexp {^clock (\S+) } $line -> name]} {
    dict set expected "clock $name" [list exact $line]
  } elseif {[regexp {^(command|reference) (\S+) \S+$} $line -> kind name]} {
    dict set expected "$kind $name" [list exact $line]
  } elseif {[regexp {^delays (input|output) (min|max) \d+ -?[0-9.]+$} $line]} {
    dict set expected [join [lrange $line 0 2]] [list exact $line]
  } elseif {[regexp {^slack (setup|hold) (design|input|output) (\S+) (-?[0-9.]+)( \S+)?$} $line -> check side group slack]} {
    dict set expected "slack $check $side $group" [list slack $slack]
  } else {
    sdc_fail "line $number of $reference_file is not understood: $line"
  }
}

set found [dict create]
set faults {}
foreach line $figures {
  if {[string match "warning *" $line]} {
    if {$line ni $allowed} {
      lappend faults "[string range $line 8 end] (not raised by the committed file)"
    }
  } elseif {[regexp {^(top|mode|corner) \S+$} $line]} {
    dict set found $line $line
  } elseif {[regexp {^(clock|command|reference) (\S+) } $line -> kind name]} {
    dict set found "$kind $name" $line
  } elseif {[regexp {^delays } $line]} {
    dict set found [join [lrange $line 0 2]] $line
  } elseif {[regexp {^slack (\S+) (\S+) (\S+) (\S+)} $line -> check side group slack]} {
    dict set found "slack $check $side $group" $slack
  }
}

set largest 0.0
dict for {key want} $expected {
  if {![dict exists $found $key]} {
    lappend faults "no $key in the resolved file's session"
    continue
  }
  set have [dict get $found $key]
  lassign $want kind value
  if {$kind eq "exact"} {
    if {$have ne $value} {
      lappend faults "'$have' where the committed file gave '$value'"
    }
  } else {
    set gap [expr {abs($have - $value)}]
    set largest [expr {max($largest, $gap)}]
    if {$gap > $tolerance} {
      lappend faults [format "%s %.3f ps where the committed file gave %.3f ps" $key $have $value]
    }
  }
}
dict for {key have} $found {
  if {![dict exists $expected $key]} {
    lappend faults "$key only in the resolved file's session"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "  $fault"
  }
  sdc_fail "[llength $faults] differences, first: [lindex $faults 0]"
}
lappend figures "verdict PASS"
write_figures $figures
puts [format "PASS %s %s %s: %d clocks, delays at %d inputs and %d outputs, setup %.1f ps at %s, slack within %.3f ps" \
  $check_name $top $mode [llength [all_clocks]] $ports(input) $ports(output) $setup $corner $largest]
exit 0
