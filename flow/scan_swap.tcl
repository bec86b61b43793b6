# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# ----------------------------------------------------------------------------

source flow/load.tcl

# The kit's scan_replace is broken on ASAP7, so each flop is rebuilt here as
# its SDFH twin. Both keep the inverted output QN, so the function is the
# same, and the chains invert at every stage.

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

set swapped  0
set excluded 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  set twin ""
  foreach {flop scan} $scan_flop_map {
    if {[string match "${flop}_ASAP7_*" $master]} {
      set twin [string map [list $flop $scan] $master]
    }
  }
  if {$twin eq ""} {
    continue
  }

  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    lappend nets $pin $net
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set new_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$new_inst findITerm $pin] connect $net
    }
  }
  [$new_inst findITerm SE] connect $scan_enable
  if {$dont_touch} {
    $new_inst setDoNotTouch 1
  }
  incr swapped
}

# ---- Clock gates ------------------------------------------------------------

# Inferred clock gates come with their test enable tied low, which would
# stop the gated flops in shift. Each one is opened by the scan enable.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      error "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $test_enable disconnect
    set left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr opened
}

global_connect

set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "synchronizer flops kept" $excluded]
puts $report [format "%-24s %8d" "clock gates opened" $opened]
close $report
puts "scan swap: $swapped flops swapped, $excluded kept, $opened clock gates opened"

if {$swapped == 0} {
  error "no flop was swapped"
}

save_stage
