# Sign-off configuration of the 1.0 GHz bank partition with spare-cell islands, tmvp_bank_spares

include = "signoff/tmvp_bank.limits.toml"
design  = "designs/tmvp_bank.json"

[files]
synth = "build/tmvp_bank/synth/netlist.v"
def   = "build/tmvp_bank_spares/final.def"
gds   = "build/tmvp_bank_spares/final.gds"

# The start partition as make rebuilds it (run P). Islands of spare
# cells are added on free sites, tied within each island; every start cell
# keeps its master, place and connections, and the clock tree its cells,
# places and sinks, since no spare takes a clock.
[frozen]
start  = "build/tmvp_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_i*"]
reason = "the spare cells, their ties and tie nets (names spare_iNN_*) are the only additions (block plan, section 19)"

# Islands and their routes, from the plan (block plan, section 19.6): nine
# islands of 14 spares and 2 ties, and 18 tie nets with up to 13 nets of
# the start that the router may take up around each island
[[goal]]
figure = "cells_added"
max = 144

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 135

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tmvp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmvp_bank_shift.sdc"]

# Port budgets of the partition edge, the top's share of each
# register-to-register path across it (constraints/tmvp_bank_func.sdc)

[[timing.port]]
name    = ["clk_core"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Corners, from the approved cell list

[[corner]]
name = "SS"
lib  = ["build/cells/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib  = ["build/cells/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib  = ["build/cells/asap7sc7p5t_*_FF_nldm_*.lib"]

# Memories

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and the clock gates take scan_en there"
