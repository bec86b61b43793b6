# ----------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's timing view of a level
# ----------------------------------------------------------------------------

set clock_tree_built 1
source flow/load.tcl

set view_out $::env(VIEW_OUT)
file mkdir [file dirname $view_out]

switch $::env(VIEW) {
  lef {
    # Every layer the partition uses is closed to the top, which reaches the
    # pins at the edge and the M6 supply straps from M7. Within half a micron
    # of the edge the shapes are kept as drawn: closed up to the edge, the
    # view left the top's router only via stacks on the pins themselves, whose
    # M6 pads then shorted to the obstruction.
    set edge_detail 0.5
    write_abstract_lef -edge_detail $edge_detail $view_out
  }
  liberty {
    read_spef $::env(SPEF_IN)
    write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $view_out
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
