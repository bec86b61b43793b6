# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl LEVEL OUT_DIR CELLS_DIR PLATFORM_DIR THREADS RTL_FILES..

lassign $argv level out_dir cells_dir platform threads
set rtl_files [lrange $argv 5 end]
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT and RVT from the approved copies. SLVT stays out of synthesis so that
# its share is left to timing repair, which the 28% limit bounds. A design
# may name its flavours in SYNTH_VT, as the partition's speed grade does: its
# kept outline leaves no room for the area that LVT and RVT alone take at
# the shorter period.
set vt_flavours {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_flavours $::env(SYNTH_VT)
}
set libraries {}
foreach flavour $vt_flavours {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $cells_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib]
    if {[llength $found] != 1} {
      error "expected one $family $flavour SS library in $cells_dir, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
read_liberty {*}$libraries

# Macros last, since the first library sets the units
set sram_masters {fakeram_256x64 fakeram7_128x64}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop), scan
# flops and latches stay out; the flow swaps DFFHQN to SDFH after the
# floorplan. ICGx1 in RVT is the only clock gate.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DFFLQN*_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate ICGx1_ASAP7_75t_R

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The top sees the hardened partition as a box.
if {$level eq "tmvp"} {
  read_rtl -top $level -blackbox tmvp_bank {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}

# Module names stay where it costs nothing, for the counts per unit
set_keep_hierarchy -all -across

# Registers keep their names and polarity and are not joined, so that the
# register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set reset_ports [expr {$level eq "tmvp" ? {rst_core_n rst_fab_n rst_cfg_n} : {rst_core_n}}]
set_reset_inputs $reset_ports

set_clock_gating -cells $clock_gate

# A speed grade of a level names its own constraints in SYNTH_SDC
set constraints constraints/${level}_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/netlist.v
write_netlist -flat -paths $out_dir/netlist_flat.v
write_register_record -flat $report_dir/registers.tsv

report_results                > $report_dir/results.txt
report_cell_usage             > $report_dir/cells_by_module.txt
report_cell_usage -flat       > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20  > $report_dir/paths.txt
report_self_check             > $report_dir/self_check.txt

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Flops behind a gate are those whose clock pin hangs on a gate's output.
set cells [get_cells *]
set flops [get_cells -filter {ref_name =~ DFF*} *]
set gates [get_cells -filter {ref_name =~ ICG*} *]
set gated_nets {}
foreach gate $gates {
  dict set gated_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter {name == GCLK}]]] 1
}
set gated 0
foreach flop $flops {
  set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter {name == CLK}]]
  if {[dict exists $gated_nets [get_full_name $clock_net]]} {
    incr gated
  }
}

set by_flavour [dict create L 0 R 0 SL 0 macro 0]
set by_unit [dict create]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr by_flavour $flavour
  } else {
    dict incr by_flavour macro
  }
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(own logic)"}]
  dict incr by_unit $unit
}

set total [llength $cells]
set logic [expr {$total - [dict get $by_flavour macro]}]
set lines {}
lappend lines [format "%-24s %s" level $level]
lappend lines [format "%-24s %d" cells $total]
lappend lines [format "%-24s %d" standard_cells $logic]
lappend lines [format "%-24s %d" macros [dict get $by_flavour macro]]
foreach flavour {L R SL} {
  lappend lines [format "%-24s %d" cells_$flavour [dict get $by_flavour $flavour]]
}
lappend lines [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $by_flavour SL] / max($logic, 1)}]]
lappend lines [format "%-24s %d" flops [llength $flops]]
lappend lines [format "%-24s %d" clock_gates [llength $gates]]
lappend lines [format "%-24s %d" flops_gated $gated]
lappend lines [format "%-24s %.1f" gated_pct [expr {100.0 * $gated / max([llength $flops], 1)}]]
lappend lines [format "%-24s %.1f" worst_slack_ps [worst_slack]]
lappend lines [format "%-24s %.1f" total_negative_slack_ps [total_negative_slack]]
lappend lines ""
lappend lines [format "%-56s %s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
  lappend lines [format "%-56s %d" $unit [dict get $by_unit $unit]]
}

set channel [open $report_dir/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
