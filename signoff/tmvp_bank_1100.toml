# Sign-off configuration of the bank partition at the 1.1 GHz grade, tmvp_bank_1100

include = "signoff/tmvp_bank_1100.limits.toml"
design  = "designs/tmvp_bank_1100.json"

[files]
synth = "build/tmvp_bank_1100/synth/netlist.v"
def   = "build/tmvp_bank_1100/final.def"
gds   = "build/tmvp_bank_1100/final.gds"

# The release's partition as make rebuilds it: the grade drops into the
# same chip floorplan.
[frozen]
start  = "build/tmvp_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the release's outline, pins and pin order, so that the top and the chip place it as they place the release"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tmvp_bank_1100_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmvp_bank_1100_shift.sdc"]

# Port budgets of the partition edge, the top's share of each
# register-to-register path across it (constraints/tmvp_bank_1100_func.sdc)

[[timing.port]]
name    = ["clk_core"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]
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
