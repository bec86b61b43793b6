# Sign-off configuration of the top after ECO 2, tmvp_eco2

include = "signoff/tmvp.limits.toml"
design  = "designs/tmvp_eco2.json"

[files]
synth = "build/tmvp_eco2/synth/netlist.v"
def   = "build/tmvp_eco2/final.def"
gds   = "build/tmvp_eco2/final.gds"

# Release 1.1's top as make rebuilds it. The ECO stage removes the gates of
# the released start condition that the copied logic leaves without loads;
# they are listed by name, as the stage reports them (eco_changes.rpt).
[frozen]
start  = "build/tmvp_eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_cfg_cross._062_", "u_cfg_cross._063_", "u_ctrl._234_", "u_ctrl._235_", "u_ctrl._236_", "u_ctrl._237_",
  "u_engine.u_refill._0268_", "u_engine.u_refill._0270_", "u_engine.u_refill._0271_",
  "u_engine.u_refill._0276_", "u_engine.u_refill._0277_", "u_engine.u_refill._0278_",
  "u_engine.u_refill._0279_", "u_engine.u_refill._0280_", "u_engine.u_refill._0281_",
  "u_engine.u_refill._0284_", "u_engine.u_refill._0285_", "u_engine.u_refill._0288_",
  "u_engine.u_refill._0291_", "u_engine.u_refill._0292_", "u_engine.u_refill._0353_",
  "u_engine.u_refill._0359_", "u_engine.u_refill._0360_", "u_engine.u_refill._0362_",
  "u_engine.u_refill._0363_", "u_engine.u_refill._0365_", "u_engine.u_refill._0367_",
  "u_engine.u_refill._0368_", "u_engine.u_refill._0369_", "u_engine.u_refill.load_slew22450",
  "u_engine.u_refill.rebuffer7863", "u_engine.u_refill.rebuffer8277", "u_router.u_window._1388_"
]
reason = "the picture start's idle condition of release 1.1 is replaced by the copied one that lets a queued refill request go, and the ECO removes its gates that drive nothing"

# ECO size, from the synthesized patch (block plan, section 18.3)

[[goal]]
figure = "cells_added"
max = 272

[[goal]]
figure = "cells_removed"
max = 1590

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 814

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

# Memories, and the four bank partitions as one hardened block

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "tmvp_bank"
lef  = "build/tmvp_bank/abstract/tmvp_bank.lef"
gds  = "build/tmvp_bank/final.gds"
lib  = { SS = "build/tmvp_bank/abstract/tmvp_bank_SS.lib", TT = "build/tmvp_bank/abstract/tmvp_bank_TT.lib", FF = "build/tmvp_bank/abstract/tmvp_bank_FF.lib" }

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
