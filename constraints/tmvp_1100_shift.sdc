# ----------------------------------------------------------------------------
# tmvp_1100_shift.sdc : top level, 1.1 GHz grade, scan shift
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries. Every clock shifts at
# 100 MHz, and the three stay asynchronous to each other.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab  -period 10000 [get_ports clk_fab]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock pins may see at most 60 ps at the typical corner. On the release's
# trees the slow corner's slews were 1.20 to 1.26 times the typical ones, so
# every pin of the clock paths is held to 70 ps at every corner, and the tree
# is built to meet that at the slow corner.
set_max_transition 70 -clock_path [all_clocks]

# Shift holds scan_en high, which opens every clock gate and selects the scan
# inputs of the flops.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab  [at_mean_arrival clk_fab]
set cfg  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# clk_core: lookups, write-back, core scan chains
# ----------------------------------------------------------------------------

set core_inputs  [concat [get_ports -filter "direction == input" {lk_* wb_*}] \
                    [get_ports {rst_core_n scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]]
set core_outputs [concat [get_ports -filter "direction == output" {lk_* wb_*}] \
                    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# clk_fab: AXI master, fabric scan chain
# ----------------------------------------------------------------------------

set fab_inputs  [concat [get_ports -filter "direction == input" axi_*] [get_ports {rst_fab_n scan_in[6]}]]
set fab_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports {scan_out[6]}]]

set_input_delay  {*}$fab -max 3000 $fab_inputs
set_input_delay  {*}$fab -min 0    $fab_inputs
set_output_delay {*}$fab -max 3000 $fab_outputs
set_output_delay {*}$fab -min 0    $fab_outputs

# ----------------------------------------------------------------------------
# clk_cfg: register port, configuration scan chain
# ----------------------------------------------------------------------------

set cfg_inputs  [concat [get_ports -filter "direction == input" cfg_*] [get_ports {rst_cfg_n scan_in[7]}]]
set cfg_outputs [concat [get_ports -filter "direction == output" cfg_*] [get_ports {scan_out[7]}]]

set_input_delay  {*}$cfg -max 3000 $cfg_inputs
set_input_delay  {*}$cfg -min 0    $cfg_inputs
set_output_delay {*}$cfg -max 3000 $cfg_outputs
set_output_delay {*}$cfg -min 0    $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The crossings keep their functional bounds in shift, since the chains
# follow the clock domains and no shift path runs between them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
