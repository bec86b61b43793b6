# ----------------------------------------------------------------------------
# tmvp_bank_1100_func.sdc : bank partition, 1.1 GHz grade, functional mode
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Partition edge
# ----------------------------------------------------------------------------

# Every port is registered beside its pin on this side, so a path across the
# edge is register to register at the top. The top takes 545 ps of the cycle
# (its launch register, the channel wire and repeaters, or the wire and the
# capture register) and the partition keeps 364 ps for pin, buffer and flop.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set partition_inputs  [all_inputs -no_clocks]
set partition_outputs [all_outputs]

set_input_delay  {*}$core -max 545 $partition_inputs
set_input_delay  {*}$core -min 0   $partition_inputs
set_output_delay {*}$core -max 545 $partition_outputs
set_output_delay {*}$core -min 0   $partition_outputs
