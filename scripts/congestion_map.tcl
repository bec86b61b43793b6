# ----------------------------------------------------------------------------
# congestion_map.tcl : global-route usage per gcell, for the picture
# ----------------------------------------------------------------------------

set clock_tree_built 1
source flow/load.tcl

# The flow's layers, adjustment and rounds, so that the map shows what the
# flow's own global route saw on the tree-built design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -congestion_iterations $route_congestion_iterations

lassign [split $signal_layers -] bottom_name top_name
set tech [$block getTech]
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top    [[$tech findLayer $top_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    lappend layers $layer
  }
}

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set channel [open $::env(MAP_OUT) w]
puts $channel "die [[$block getDieArea] xMax] [[$block getDieArea] yMax] [llength $xs] [llength $ys]"
foreach x $xs {
  puts -nonewline $channel "gx $x\n"
}
foreach y $ys {
  puts -nonewline $channel "gy $y\n"
}

# Usage over capacity of all signal layers together, per gcell
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set capacity 0.0
    set usage 0.0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
    puts $channel "cell $i $j $usage $capacity"
  }
}

# Macros and partitions as outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
puts "wrote $::env(MAP_OUT)"
