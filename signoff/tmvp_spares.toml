# Sign-off configuration of the 1.0 GHz top with spare-cell islands, tmvp_spares

include = "signoff/tmvp.limits.toml"
design  = "designs/tmvp_eco2.json"

[files]
synth = "build/tmvp_eco2/synth/netlist.v"
def   = "build/tmvp_spares/final.def"
gds   = "build/tmvp_spares/final.gds"

# Release 1.4's top as make rebuilds it (run ECO2-K). Islands of spare
# cells are added on free sites, tied within each island; every start cell
# keeps its master, place and connections, and the clock tree its cells,
# places and sinks, since no spare takes a clock.
[frozen]
start  = "build/tmvp_eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_i*"]
reason = "the spare cells, their ties and tie nets (names spare_iNN_*) are the only additions (block plan, section 19)"

# Islands and their routes, from the plan (block plan, section 19.6): 47
# islands of 14 spares and 2 ties, and 94 tie nets with up to 13 nets of
# the start that the router may take up around each island
[[goal]]
figure = "cells_added"
max = 752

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
max = 705

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tmvp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmvp_shift.sdc"]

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

# Memories, and the four spares partitions as one hardened block, judged
# by the spares partition's own run

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name   = "tmvp_bank"
lef    = "build/tmvp_bank_spares/abstract/tmvp_bank_spares.lef"
gds    = "build/tmvp_bank_spares/final.gds"
report = "build/signoff/tmvp_bank_spares/report.json"
lib    = { SS = "build/tmvp_bank_spares/abstract/tmvp_bank_spares_SS.lib", TT = "build/tmvp_bank_spares/abstract/tmvp_bank_spares_TT.lib", FF = "build/tmvp_bank_spares/abstract/tmvp_bank_spares_FF.lib" }

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and the clock gates take scan_en there"

# Crossings (interface specification, section 2.3)

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n", "rst_cfg_n"]
reason = "each reset asserts and releases through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.*.write_gray", "u_engine.*.read_gray"]
reason = "Gray pointers of the FIFOs between clk_core and clk_fab"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.u_handshake.lead_state[1]", "u_engine.u_handshake.follow_request",
          "u_engine.u_handshake.follow_stopped"]
reason = "reset handshake of the FIFOs: the core side's request level and the fabric side's request and stopped levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.*.storage"]
reason = "FIFO words, read only at a pointer that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.start_toggle", "u_cfg_cross.status_echo", "u_cfg_cross.status_toggle",
          "u_cfg_cross.u_cfg_link.request", "u_cfg_cross.u_cfg_link.acknowledge",
          "u_cfg_cross.u_core_link.request", "u_cfg_cross.u_core_link.acknowledge"]
reason = "picture start and status toggles, and the reset handshake between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cross.snapshot_*"]
reason = "status snapshot held by clk_core until clk_cfg echoes its toggle, and loaded only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.pic_width", "u_regfile.pic_height", "u_regfile.pic_params",
          "u_regfile.col_base", "u_regfile.cur_base"]
reason = "picture registers, held while BUSY and copied into clk_core only on the synchronized start toggle"

# Structure

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst",
          "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 16 incrementing beats of 16 bytes with one ID, as the interface specification's AXI section states"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "axi_rid", "scan_mode"]
reason = "the master issues one ID and the fabric returns in order, so the IDs carry nothing; scan_mode is held for the chip's test controller, and the clock gates take scan_en alone"
