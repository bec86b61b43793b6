# ----------------------------------------------------------------------------
# eco_place.tcl : changed cones into the routed top, placed and repaired
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
source $::env(ECO_SETTINGS)
source $::env(ECO_CONES)

set prefix $::env(ECO_PREFIX)
set db [ord::get_db]

# The edits stand in one incremental session of the global router, which
# at its end routes again only the nets that they touched
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

proc eco_error {message} {
  error "ECO: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name in the start database"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_error "no master $name"
  }
  return $master
}

# ---- Start cells ------------------------------------------------------------

# Fill goes first and is placed again at the end. Every other cell of the
# start database keeps its place, master and connections, except the
# registers whose input changes and the gates that the change leaves without
# loads.
remove_fillers
global_route -start_incremental -allow_congestion
set start_insts [$block getInsts]
set start_status [dict create]
set start_touch [dict create]
set start_place [dict create]
foreach inst $start_insts {
  dict set start_status $inst [$inst getPlacementStatus]
  dict set start_touch $inst [$inst isDoNotTouch]
  dict set start_place $inst [concat [$inst getLocation] [$inst getOrient]]
}

# A start cell that any step moved fails the stage
proc moved_start_cells {step} {
  set moved {}
  dict for {inst place} $::start_place {
    if {[dict exists $::start_status $inst] && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    eco_error "[llength $moved] start cells moved in $step, first [lrange $moved 0 4]"
  }
}
set start_nets [$block getNets]
puts "ECO: [llength $start_insts] cells and [llength $start_nets] nets at the start"

# ============================================================================
# Netlist edits
# ============================================================================

# Nets whose pins change lose their wires, and the router joins them again
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets $net 1
}

# A reference names a net as the generated lists give it
proc eco_net {reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $first]
      }
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        eco_error "no pin $second on $first"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::prefix}[string map {/ _ [ _ ] _ $ _} $first]_$second]
        $iterm connect $net
      }
    }
    port {
      # An input is read behind its port buffer, as the released logic is
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        eco_error "no port $first"
      }
      set net [$bterm getNet]
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
      if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        eco_error "input $first has no single port buffer"
      }
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    constant {
      set tie [odb::dbInst_create $::block [find_master [expr {$first ? $::tie_high_cell : $::tie_low_cell}]] \
        ${::prefix}tie_[incr ::tie_count]]
      set net [odb::dbNet_create $::block [$tie getName]_net]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
    }
    default {
      eco_error "reference $reference is not understood"
    }
  }
  touch $net
  return $net
}

set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell  TIELOx1_ASAP7_75t_R
set tie_count     0

set gate_domain [dict create]
set flop_domain [dict create]
set flop_clock  [dict create]

# ---- Copied logic -----------------------------------------------------------

set added_insts {}
foreach cell $eco_logic {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [eco_net $reference]
  }
  lappend added_insts $inst
}

# ---- Clock gates ------------------------------------------------------------

# The test enable is joined to the scan enable once the gate is placed
set added_gates {}
foreach gate $eco_gates {
  lassign $gate name master enable domain
  set inst [odb::dbInst_create $block [find_master $eco_gate_master] $name]
  [$inst findITerm ENA] connect [eco_net $enable]
  set gated [odb::dbNet_create $block ${name}_gclk]
  $gated setSigType CLOCK
  [$inst findITerm GCLK] connect $gated
  dict set gate_domain $inst $domain
  lappend added_insts $inst
  lappend added_gates $inst
}

# ---- Registers --------------------------------------------------------------

# Each added flop is its scan twin from the start, as the flow's scan step
# would have made it
proc scan_twin {master} {
  foreach {flop scan} $::scan_flop_map {
    if {[string match "${flop}_ASAP7_*" $master]} {
      return [string map [list $flop $scan] $master]
    }
  }
  eco_error "no scan twin of $master"
}

set added_flops {}
foreach register $eco_registers {
  lassign $register name master clock_pin clock domain pins
  set inst [odb::dbInst_create $block [find_master [scan_twin $master]] [string map {[ \\[ ] \\]} $name]]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [eco_net $reference]
  }
  if {$clock ne "root"} {
    [$inst findITerm $clock_pin] connect [$block findNet ${clock}_gclk]
  }
  dict set flop_clock $inst $clock
  dict set flop_domain $inst $domain
  lappend added_insts $inst
  lappend added_flops $inst
}

# ---- Kept registers with a new input ----------------------------------------

set released_nets {}
foreach register $eco_changed {
  lassign $register name pins
  set inst [find_inst $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    if {$old ne "NULL"} {
      touch $old
      lappend released_nets $old
    }
  }
}

# ---- Dead logic -------------------------------------------------------------

# Gates of the old cones that drive nothing any more are removed, back
# through their inputs until a gate still has other loads.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match SDF* $name] && ![string match DFF* $name] && ![string match ICG* $name]}]
}

set removed 0
set removed_names {}
set gone [dict create]
set queue $released_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $gone $net] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_logic $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      touch $input
      lappend queue $input
    }
  }
  dict unset start_status $driver
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  incr removed
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $added_insts] cells added, [llength $eco_changed] registers rewired, $removed cells removed"

# ============================================================================
# Placement
# ============================================================================

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each added cell starts at the mean place of the placed cells on its nets,
# and the passes carry places along chains of added cells.
dict for {inst status} $start_status {
  dict set placed $inst 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
          lassign [center_of $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $added_insts {
  if {![dict exists $placed $inst]} {
    eco_error "[$inst getName] has no placed neighbour"
  }
}

# Start cells are locked, so that legalization moves added cells alone
proc lock_start_cells {} {
  dict for {inst status} $::start_status {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  dict for {inst status} $::start_status {
    $inst setPlacementStatus $status
  }
}

lock_start_cells
detailed_placement
unlock_start_cells
moved_start_cells placement

# ============================================================================
# Clocks and scan
# ============================================================================

proc distance {first second} {
  lassign [center_of $first] x1 y1
  lassign [center_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A clock pin is gated when a clock gate stands anywhere between it and the
# port, also above the buffers of its subtree
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      eco_error "clock of [$driver getName] is not understood"
    }
  }
  eco_error "clock path deeper than 64 cells"
}

# Released cells of each clock domain that can lend an added cell their
# nets: clock gates (their clock input), flops that no gate drives (their
# clock) and scan flops on a chain (scan enable and chain link).
set lenders [dict create]
dict for {inst status} $start_status {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set early 0
    foreach pattern $scan_enable_early {
      if {[string match $pattern [$inst getName]]} {
        set early 1
      }
    }
    if {$early || [behind_gate [$inst findITerm CLK]]} {
      continue
    }
    dict lappend lenders [clock_port [$inst findITerm CLK]],gate_clock $inst
  } elseif {[string match SDFH* $master]} {
    set domain [clock_port [$inst findITerm CLK]]
    if {![behind_gate [$inst findITerm CLK]]} {
      dict lappend lenders $domain,root_clock $inst
    }
    set link [[$inst findITerm QN] getNet]
    if {$link ne "NULL"} {
      foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          dict lappend lenders $domain,chain $inst
          break
        }
      }
    }
  }
}

# The nearest lender whose net on PIN has taken fewer than lender_loads
# added loads, so that no tree or scan-enable buffer gets more than a few
# new sinks and the arrivals at its released sinks barely move
set lent [dict create]

proc nearest {inst key {pin ""}} {
  if {![dict exists $::lenders $key]} {
    eco_error "no released cell of kind $key"
  }
  set best ""
  set best_distance 0
  foreach candidate [dict get $::lenders $key] {
    if {$pin ne ""} {
      set net [[$candidate findITerm $pin] getNet]
      if {[dict exists $::lent $net] && [dict get $::lent $net] >= $::lender_loads} {
        continue
      }
    }
    set d [distance $inst $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_error "no released cell of kind $key has room on $pin"
  }
  if {$pin ne ""} {
    dict incr ::lent [[$best findITerm $pin] getNet]
  }
  return $best
}

# ---- Clock ------------------------------------------------------------------

# Added gates take the clock of a near released gate of their domain, at
# the same depth of the tree, and ungated flops the leaf net of a near
# ungated flop, so that no tree cell is added or moved.
foreach gate $added_gates {
  set domain [dict get $gate_domain $gate]
  set lender [nearest $gate $domain,gate_clock CLK]
  set net [[$lender findITerm CLK] getNet]
  [$gate findITerm CLK] connect $net
  touch $net
}
foreach flop $added_flops {
  if {[dict get $flop_clock $flop] eq "root"} {
    set domain [dict get $flop_domain $flop]
    set lender [nearest $flop $domain,root_clock CLK]
    set net [[$lender findITerm CLK] getNet]
    [$flop findITerm CLK] connect $net
    touch $net
  }
}

# ---- Scan enable ------------------------------------------------------------

# Each added flop and gate takes the scan enable leaf of its nearest chained
# flop, which spreads the few new loads over the tree's leaves.
foreach inst [concat $added_flops $added_gates] {
  set domain [expr {[dict exists $flop_domain $inst] ? [dict get $flop_domain $inst] : [dict get $gate_domain $inst]}]
  set lender [nearest $inst $domain,chain SE]
  set net [[$lender findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  touch $net
}

# ---- Chains -----------------------------------------------------------------

# The added flops of a domain form one piece, nearest first, which is put
# into the chain of that domain after the released flop nearest to it.
set stitched {}
foreach domain [lsort -unique [dict values $flop_domain]] {
  set members {}
  dict for {flop flop_dom} $flop_domain {
    if {$flop_dom eq $domain} {
      lappend members $flop
    }
  }
  set anchor [nearest [lindex $members 0] $domain,chain]
  set order {}
  set current $anchor
  while {[llength $members] > 0} {
    set best ""
    foreach member $members {
      if {$best eq "" || [distance $current $member] < [distance $current $best]} {
        set best $member
      }
    }
    lappend order $best
    set members [lsearch -all -inline -not -exact $members $best]
    set current $best
  }

  set link [[$anchor findITerm QN] getNet]
  set successor ""
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  set previous $link
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    touch $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $previous
  touch $previous
  touch $link
  lappend stitched [list $domain [$anchor getName] [llength $order] [[$successor getInst] getName]]
}

# ============================================================================
# Repair of the added logic
# ============================================================================

# Released cells and the nets that the edit left alone are held, so that
# repair sizes and buffers only what the change brought in.
dict for {inst status} $start_status {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  set start_net_touch($net) [$net isDoNotTouch]
  if {![dict exists $touched_nets $net] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
lock_start_cells
repair_design -slew_margin 10 -cap_margin 10
moved_start_cells repair_design
if {![info exists eco_repair_setup] || $eco_repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  moved_start_cells repair_setup
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
moved_start_cells repair_hold

detailed_placement
unlock_start_cells
moved_start_cells legalization

foreach net [$block getNets] {
  if {[info exists start_net_touch($net)]} {
    $net setDoNotTouch $start_net_touch($net)
  } else {
    touch $net
  }
}
dict for {inst status} $start_status {
  $inst setDoNotTouch [dict get $start_touch $inst]
}

# Wires of every net whose pins changed go, and the router joins them again.
# A net that repair removed with its buffer is passed over.
set unrouted 0
dict for {net flag} $touched_nets {
  if {[catch {$net getWire} wire]} {
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# ---- Repair on the global route ---------------------------------------------

# Placement estimates put every path of the routed top about 80 ps late, so
# the first repair cannot see what the edit itself made late, such as a
# released net that took new loads. A second round reads the global route,
# under the same holds, and the router joins the nets that it touched.
if {[info exists eco_repair_on_route] && $eco_repair_on_route} {
  global_route -start_incremental -allow_congestion
  dict for {inst status} $start_status {
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {![dict exists $touched_nets $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      set held_now($net) 1
      $net setDoNotTouch 1
    }
  }

  estimate_parasitics -global_routing
  lock_start_cells
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  moved_start_cells repair_setup_on_route
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
  moved_start_cells repair_hold_on_route
  detailed_placement
  unlock_start_cells
  moved_start_cells legalization_on_route

  foreach net [$block getNets] {
    if {[info exists held_now($net)]} {
      $net setDoNotTouch 0
    } elseif {![info exists start_net_touch($net)]} {
      touch $net
    }
  }
  dict for {inst status} $start_status {
    $inst setDoNotTouch [dict get $start_touch $inst]
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_repair.rpt
}
check_placement -verbose -report_file_name $report_dir/check_placement_eco.rpt

# ---- Report -----------------------------------------------------------------

set added_now 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status $inst]} {
    incr added_now
  }
}
set report [open $report_dir/eco_changes.rpt w]
puts $report [format "%-32s %8d" "cells added" $added_now]
puts $report [format "%-32s %8d" "cells removed" $removed]
puts $report [format "%-32s %8d" "registers added" [llength $added_flops]]
puts $report [format "%-32s %8d" "clock gates added" [llength $added_gates]]
puts $report [format "%-32s %8d" "registers rewired" [llength $eco_changed]]
puts $report [format "%-32s %8d" "nets touched" [dict size $touched_nets]]
puts $report [format "%-32s %8d" "nets unrouted" $unrouted]
foreach name [lsort $removed_names] {
  puts $report "removed $name"
}
foreach item $stitched {
  lassign $item domain anchor length successor
  puts $report [format "chain %-10s %3d flops after %s, before %s" $domain $length $anchor $successor]
}
close $report

estimate_parasitics -placement
stage_report eco_place $repair_corners
save_stage
