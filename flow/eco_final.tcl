# ----------------------------------------------------------------------------
# eco_final.tcl : fill, supplies, netlist and parasitics after the ECO
# ----------------------------------------------------------------------------

set load_repair_corners 1
set clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

# ---- Fill and supplies ------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_eco_final.rpt

# ---- Outputs ----------------------------------------------------------------

save_stage
write_verilog -remove_cells $fill_cells $::env(NETLIST_OUT)

# ---- Report -----------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(DESIGN_OUT)].spef
write_spef $spef
read_spef $spef
stage_report eco_final $repair_corners
