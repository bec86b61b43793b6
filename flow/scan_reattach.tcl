# ----------------------------------------------------------------------------
# scan_reattach.tcl : moved clock gates back onto a near enable buffer
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl

# The scan enable tree is built after global placement, but the tree builder
# then moves some clock gates, up to 150 um at the top, and their test
# enables run across the die from the buffer that they were given. Each gate
# that now stands far from its driver takes the nearest leaf buffer of the
# scan enable tree in its own domain, and the buffers that drove it alone
# go.

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center_of $a] ax ay
  lassign [center_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree buffer behind the repeaters that repair put on a branch
proc tree_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match scan_enable_* [$driver getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock port of a load, and whether it rides the early tree
proc gate_domain {inst} {
  set domain [clock_port [$inst findITerm CLK]]
  foreach pattern $::scan_enable_early {
    if {[string match $pattern [$inst getName]]} {
      return "$domain early"
    }
  }
  return $domain
}

# ---- Leaf buffers by domain -------------------------------------------------

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match scan_enable_buffer_1_* [$inst getName]]} {
    continue
  }
  set domain ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      set domain [gate_domain [$iterm getInst]]
      break
    }
  }
  dict lappend leaves $domain $inst
}
if {[dict size $leaves] == 0} {
  error "no leaf buffers of the scan enable tree"
}

# ---- Moved gates ------------------------------------------------------------

set reach [to_dbu $scan_reattach_distance]
set moved 0
set kept 0
set removed 0
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || [distance $driver $inst] <= $reach} {
    continue
  }
  set domain [gate_domain $inst]
  # A domain whose loads hang on its root has no leaf to offer
  if {![dict exists $leaves $domain]} {
    incr kept
    continue
  }
  set nearest ""
  foreach leaf [dict get $leaves $domain] {
    if {$nearest eq "" || [distance $leaf $inst] < [distance $nearest $inst]} {
      set nearest $leaf
    }
  }
  $enable disconnect
  $enable connect [[$nearest findITerm Y] getNet]
  incr moved

  # Repeaters left without loads on the old branch
  while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set repeater [net_driver $net]
    if {$repeater eq "" || ![regexp {^(BUF|INV)x} [[$repeater getMaster] getName]] ||
        [string match scan_enable_* [$repeater getName]]} {
      break
    }
    set upstream [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
global_connect

set summary [format "clock gates reattached %d, left without a leaf in their domain %d, repeaters removed %d, reach %.1f um" \
  $moved $kept $removed $scan_reattach_distance]
puts "scan_reattach: $summary"
set report [open $report_dir/scan_reattach.rpt w]
puts $report $summary
close $report

save_stage
