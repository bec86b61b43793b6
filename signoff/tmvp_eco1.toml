# Sign-off configuration of the top after ECO 1, tmvp_eco1

include = "signoff/tmvp.limits.toml"
design  = "designs/tmvp_eco1.json"

[files]
synth = "build/tmvp_eco1/synth/netlist.v"
def   = "build/tmvp_eco1/final.def"
gds   = "build/tmvp_eco1/final.gds"

# Release 1.0's top as make rebuilds it. The ECO stage removes the gates of
# the read multiplexer that the new multiplexer leaves without loads; they
# are listed by name, as the stage reports them (eco_changes.rpt).
[frozen]
start  = "build/tmvp/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_regfile._0442_", "u_regfile._0443_", "u_regfile._0445_", "u_regfile._0446_",
  "u_regfile._0447_", "u_regfile._0464_", "u_regfile._0465_", "u_regfile._0466_",
  "u_regfile._0467_", "u_regfile._0468_", "u_regfile._0469_", "u_regfile._0470_",
  "u_regfile._0471_", "u_regfile._0472_", "u_regfile._0473_", "u_regfile._0474_",
  "u_regfile._0475_", "u_regfile._0476_", "u_regfile._0477_", "u_regfile._0478_",
  "u_regfile._0479_", "u_regfile._0480_", "u_regfile._0481_", "u_regfile._0482_",
  "u_regfile._0483_", "u_regfile._0484_", "u_regfile._0485_", "u_regfile._0486_",
  "u_regfile._0487_", "u_regfile._0488_", "u_regfile._0489_", "u_regfile._0490_",
  "u_regfile._0491_", "u_regfile._0492_", "u_regfile._0493_", "u_regfile._0494_",
  "u_regfile._0495_", "u_regfile._0496_", "u_regfile._0497_", "u_regfile._0498_",
  "u_regfile._0499_", "u_regfile._0500_", "u_regfile._0501_", "u_regfile._0502_",
  "u_regfile._0503_", "u_regfile._0504_", "u_regfile._0505_", "u_regfile._0506_",
  "u_regfile._0507_", "u_regfile._0508_", "u_regfile._0509_", "u_regfile._0510_",
  "u_regfile._0511_", "u_regfile._0512_", "u_regfile._0513_", "u_regfile._0514_",
  "u_regfile._0515_", "u_regfile._0516_", "u_regfile._0517_", "u_regfile._0518_",
  "u_regfile._0519_", "u_regfile._0520_", "u_regfile._0521_", "u_regfile._0522_",
  "u_regfile._0523_", "u_regfile._0524_", "u_regfile._0525_", "u_regfile._0526_",
  "u_regfile._0527_", "u_regfile._0528_", "u_regfile._0529_", "u_regfile._0530_",
  "u_regfile._0531_", "u_regfile._0532_", "u_regfile._0533_", "u_regfile._0534_",
  "u_regfile._0535_", "u_regfile._0536_", "u_regfile._0537_", "u_regfile._0538_",
  "u_regfile._0539_", "u_regfile._0540_", "u_regfile._0541_", "u_regfile._0542_",
  "u_regfile._0543_", "u_regfile._0544_", "u_regfile._0545_", "u_regfile._0546_",
  "u_regfile._0547_", "u_regfile._0548_", "u_regfile._0549_", "u_regfile._0550_",
  "u_regfile._0551_", "u_regfile._0552_", "u_regfile._0553_", "u_regfile._0554_",
  "u_regfile.rebuffer4018", "u_regfile.rebuffer6217", "u_regfile.rebuffer6218", "u_regfile.rebuffer6219",
  "u_regfile.rebuffer6820", "u_regfile.rebuffer6821"
]
reason = "the register read multiplexer of release 1.0 is replaced by the copied one that reads STALL_COUNT, and the ECO removes its gates that drive nothing"

# ECO size, from the synthesized patch (block plan, section 16.3)

[[goal]]
figure = "cells_added"
max = 530

[[goal]]
figure = "cells_removed"
max = 145

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1030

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
