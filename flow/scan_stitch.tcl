# ----------------------------------------------------------------------------
# scan_stitch.tcl : chains by location and the scan enable tree
# ----------------------------------------------------------------------------

source flow/load.tcl

# ---- Clock of each scan flop ------------------------------------------------

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}

# ---- Order by location ------------------------------------------------------

# Flops are taken in horizontal bands, west to east and back, so that each
# link of a chain is short.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set band [to_dbu $scan_band]

# ---- Chains -----------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# The scan output ports are tied low until stitching, so the tie cell goes and
# a buffer from the last flop takes its place.
proc drive_port_from {port_name source_net near_inst} {
  set net [port_net $port_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_buffer] scan_out_buffer_[incr ::scan_buffers]]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  lassign [center_of $near_inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set chain_report {}
set chain_index  0
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set chains [lsearch -all -inline -index 1 $scan_chains $clock]
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop on clock $clock"
  }
  set ordered [serpentine [dict get $flops_by_clock $clock] $band]
  set share [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]

  foreach chain $chains {
    lassign $chain name clock scan_in scan_out
    set members [lrange $ordered 0 [expr {$share - 1}]]
    set ordered [lrange $ordered $share end]

    set previous [port_net $scan_in]
    set length 0
    set wire 0
    set last_center ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $::block [$inst getName]_scan]
      }
      set previous [$qn getNet]
      set center [center_of $inst]
      if {$last_center ne ""} {
        set wire [expr {$wire + abs([lindex $center 0] - [lindex $last_center 0]) \
          + abs([lindex $center 1] - [lindex $last_center 1])}]
      }
      set last_center $center
      incr length
    }
    drive_port_from $scan_out $previous [lindex $members end]
    lappend chain_report [list $name $clock $scan_in $scan_out $length [microns $wire]]
  }
}

set unassigned [dict keys [dict remove $flops_by_clock {*}[lmap chain $scan_chains {lindex $chain 1}]]]
if {[llength $unassigned] > 0} {
  error "scan flops on clocks without a chain: $unassigned"
}

# ---- Scan enable tree -------------------------------------------------------

# Later repair would take hand-placed buffers out again, so the tree is kept
# with dont_touch.

# Loads are split in halves along the wider side until each group fits one
# buffer, and the buffers are grouped again until the port drives few enough.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

# Buffers and inverter pairs that placement's repair put on the net are taken
# out first, so that the whole tree follows the final flop positions. An
# inverter whose output the logic reads stays as a load.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc reaches_inverted {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      if {[reaches_inverted [[$inst findITerm Y] getNet] $flip]} {
        return 1
      }
    } elseif {$inverted} {
      return 1
    }
  }
  return 0
}

proc enable_loads_below {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set flip [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    if {[is_repeater $inst] && ![reaches_inverted [[$inst findITerm Y] getNet] $flip]} {
      set below [[$inst findITerm Y] getNet]
      set found [concat $found [enable_loads_below $below $flip]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Partition pins stay on the port's own net, which repair may buffer, since
# each carries the partition's own tree behind it and a share of the cycle.
# The other loads are grouped by the clock port of their flop or gate, and
# each domain gets a tree of its own. scan_en reaches the fabric and
# configuration domains as a crossing from clk_core, within 1,000 ps
# including the core clock's insertion delay, and one tree over the whole
# top took 420 ps to their far loads (run R8 of the route record). Gates
# that take their clock near the root have a tree of their own too.
set enable_net [port_net $scan_enable_port]
set loads_by_domain [dict create]
foreach iterm [enable_loads_below $enable_net 0] {
  $iterm disconnect
  $iterm connect $enable_net
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set domain [expr {$clock_pin eq "NULL" ? "" : [clock_port $clock_pin]}]
  foreach pattern $scan_enable_early {
    if {[string match $pattern [$inst getName]]} {
      set domain "$domain early"
    }
  }
  lassign [center_of $inst] x y
  dict lappend loads_by_domain $domain [list $iterm $x $y]
}
set enable_loads 0
set enable_tree {}
set tree_tops [dict create]
set enable_buffers 0
set tree_levels 0
dict for {domain loads} $loads_by_domain {
  incr enable_loads [llength $loads]
  set tree_level 0
  while {[llength $loads] > $scan_fanout} {
    incr tree_level
    set next_loads {}
    foreach group [split_loads $loads $scan_fanout] {
      incr enable_buffers
      set name scan_enable_buffer_${tree_level}_$enable_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $enable_net
      lappend enable_tree $buffer
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next_loads [list [$buffer findITerm A] $x $y]
    }
    set loads $next_loads
  }
  set tree_levels [expr {max($tree_levels, $tree_level)}]
  dict set tree_tops $domain $loads
}

# With a root buffer set, every domain's tree and the partition pins hang on
# a buffer of their own beside the port, so that the port's net stays short.
# Otherwise repair buffers that net towards the far partitions, and every
# domain's enable waits behind those buffers.
if {[info exists scan_enable_root_buffer]} {
  set port_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [to_dbu 2])}]
  set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  set partition_pins {}
  foreach iterm [$enable_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins [list $iterm 0 0]
    }
  }
  dict set tree_tops partitions $partition_pins
  dict for {domain tops} $tree_tops {
    if {[llength $tops] == 0} {
      continue
    }
    incr enable_buffers
    set name scan_enable_root_$enable_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_root_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $tops {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    lappend enable_tree $buffer
  }
}
foreach buffer $enable_tree {
  $buffer setDoNotTouch 1
}
global_connect

# ---- Report -----------------------------------------------------------------

set report [open $report_dir/scan_stitch.rpt w]
puts $report [format "%-10s %-10s %-14s %-14s %8s %10s" chain clock in out flops wire_um]
foreach row $chain_report {
  puts $report [format "%-10s %-10s %-14s %-14s %8d %10.0f" {*}$row]
}
puts $report ""
puts $report [format "scan enable: %d loads in %d domains, %d buffers in at most %d levels, fanout at most %d" \
  $enable_loads [dict size $loads_by_domain] $enable_buffers $tree_levels $scan_fanout]
close $report
puts [read [open $report_dir/scan_stitch.rpt]]

save_stage
write_verilog $::env(NETLIST_OUT)
