# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF and one corner's timing view
# ----------------------------------------------------------------------------

source flow/load.tcl

set view_out $::env(VIEW_OUT)
file mkdir [file dirname $view_out]

switch $::env(VIEW) {
  lef {
    # Every layer the partition uses is closed to the top, which reaches the
    # pins at the edge and the M6 supply straps from M7.
    write_abstract_lef -bloat_occupied_layers $view_out
  }
  liberty {
    estimate_parasitics -placement
    write_timing_model -library_name tmvp_bank_$::env(CORNER) -cell_name tmvp_bank $view_out
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
