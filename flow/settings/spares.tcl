# ----------------------------------------------------------------------------
# spares.tcl : the spare-cell island of every level (block plan, section 19)
# ----------------------------------------------------------------------------

# One island: kind, master and count. Every master is on the approved list,
# RVT, x1 or more, and no flop or clock gate is SLVT.
set spare_mix {
  inv   INVx1_ASAP7_75t_R       2
  nand  NAND2x1_ASAP7_75t_R     2
  nor   NOR2x1_ASAP7_75t_R      2
  aoi   AOI21x1_ASAP7_75t_R     1
  oai   OAI21x1_ASAP7_75t_R     1
  xor   XOR2x1_ASAP7_75t_R      1
  ao    AO22x1_ASAP7_75t_R      1
  buf   BUFx4_ASAP7_75t_R       1
  sdff  SDFHx1_ASAP7_75t_R      1
  rdff  DFFASRHQNx1_ASAP7_75t_R 1
  icg   ICGx1_ASAP7_75t_R       1
}

# Each island holds one tie of each level. Every spare input takes the low
# tie, clocks included, but the active-low set and reset of the reset flop,
# which take the high one.
set tie_high_cell   TIEHIx1_ASAP7_75t_R
set tie_low_cell    TIELOx1_ASAP7_75t_R
set spare_high_pins {SETN RESETN}

# Half width and half height of the search for an island's free sites, um
set spare_window 6.0
