# ----------------------------------------------------------------------------
# check_design.tcl : constraints, macros and supplies of a saved stage
# ----------------------------------------------------------------------------

source flow/load.tcl

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# ---- Constraints that match nothing -----------------------------------------

set log [open $report_dir/sdc_read.log]
set sdc_messages [lsort -unique [split [read $log] "\n"]]
close $log
foreach line $sdc_messages {
  if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
    fault "constraint: [string trim $line]"
  }
}

# ---- Unconstrained endpoints ------------------------------------------------

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set in_list 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    fault "timing: $text"
    set in_list 1
  } elseif {$in_list && [string trim $line] ne ""} {
    puts "  [string trim $line]"
  }
}

# ---- Macros -----------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "macro: none found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    fault "macro $name is turned to $orientation"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fault "macro $name overlaps [$other getName]"
      }
    }
  }
}

# ---- Supplies ---------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fault "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fault "supply net $net_name is missing"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning \
      -error_file $report_dir/check_grid_$net_name.rpt} message]} {
    fault "supply net $net_name: $message"
  }
}

# ---- Verdict ----------------------------------------------------------------

set report [open $report_dir/check_design.rpt w]
foreach text $faults {
  puts $report $text
}
puts $report "[llength $faults] faults"
close $report

if {[llength $faults] > 0} {
  error "check_design: [llength $faults] faults in $level, see $report_dir/check_design.rpt"
}
puts "check_design: $level passes"
