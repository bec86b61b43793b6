# ----------------------------------------------------------------------------
# tmvp_1100_func.sdc : top level, 1.1 GHz grade, functional mode
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries. clk_fab and clk_cfg are
# asynchronous to clk_core and to each other.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_fab  -period 1250 [get_ports clk_fab]
create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock pins may see at most 60 ps at the typical corner. On the release's
# trees the slow corner's slews were 1.20 to 1.26 times the typical ones, so
# every pin of the clock paths is held to 70 ps at every corner, and the tree
# is built to meet that at the slow corner.
set_max_transition 70 -clock_path [all_clocks]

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
# clk_core: lookups (west), write-back (north)
# ----------------------------------------------------------------------------

set lookup_inputs     [get_ports -filter "direction == input" lk_*]
set lookup_outputs    [get_ports -filter "direction == output" lk_*]
set writeback_inputs  [get_ports -filter "direction == input" wb_*]
set writeback_outputs [get_ports -filter "direction == output" wb_*]

set_input_delay  {*}$core -max 400 $lookup_inputs
set_input_delay  {*}$core -min 0   $lookup_inputs
set_output_delay {*}$core -max 450 $lookup_outputs
set_output_delay {*}$core -min 0   $lookup_outputs

set_input_delay  {*}$core -max 500 $writeback_inputs
set_input_delay  {*}$core -min 0   $writeback_inputs
set_output_delay {*}$core -max 500 $writeback_outputs
set_output_delay {*}$core -min 0   $writeback_outputs

# ----------------------------------------------------------------------------
# clk_fab: AXI master (east)
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$fab -max 600 $axi_inputs
set_input_delay  {*}$fab -min 0   $axi_inputs
set_output_delay {*}$fab -max 600 $axi_outputs
set_output_delay {*}$fab -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# clk_cfg: register port (south)
# ----------------------------------------------------------------------------

set register_inputs  [get_ports -filter "direction == input" cfg_*]
set register_outputs [get_ports -filter "direction == output" cfg_*]

set_input_delay  {*}$cfg -max 2000 $register_inputs
set_input_delay  {*}$cfg -min 0    $register_inputs
set_output_delay {*}$cfg -max 2000 $register_outputs
set_output_delay {*}$cfg -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Resets and test, 30% of their clock
# ----------------------------------------------------------------------------

# Chains 0 to 5 (four banks, two core chains) are on clk_core, chain 6 on
# clk_fab and chain 7 on clk_cfg.

# scan_en is timed at the core period in this mode, not held by case
# analysis, because launch-off-shift transition test drops it between the
# last shift edge and the capture edge one period later (block plan,
# section 11).
set core_test_inputs  [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core -max 273 $core_test_inputs
set_input_delay  {*}$core -min 0   $core_test_inputs
set_output_delay {*}$core -max 273 $core_test_outputs
set_output_delay {*}$core -min 0   $core_test_outputs

set_input_delay  {*}$fab -max 375 [get_ports {rst_fab_n scan_in[6]}]
set_input_delay  {*}$fab -min 0   [get_ports {rst_fab_n scan_in[6]}]
set_output_delay {*}$fab -max 375 [get_ports {scan_out[6]}]
set_output_delay {*}$fab -min 0   [get_ports {scan_out[6]}]

set_input_delay  {*}$cfg -max 1500 [get_ports {rst_cfg_n scan_in[7]}]
set_input_delay  {*}$cfg -min 0    [get_ports {rst_cfg_n scan_in[7]}]
set_output_delay {*}$cfg -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0    [get_ports {scan_out[7]}]

# scan_en also reaches the scan enables and clock gates of clk_fab and
# clk_cfg. Those paths start from its clk_core delay and fall under the
# crossing bounds below, which every path between clocks must keep.

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Gray-pointer FIFOs and the reset handshake between clk_core and clk_fab.
# Pointer bits must reach the synchronizers within one core period of each
# other, so the paths are bounded to 909 ps and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Toggle handshakes with held data between clk_cfg and clk_core. The data
# is stable for two synchronizer cycles before it is sampled, and the bound
# of one core period keeps it well inside that.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
