# Specification limits of the 1.1 GHz grade of the bank partition, tmvp_bank_1100

kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at 1.1 GHz, scaled with the clock from the 1.0 GHz figures
[power.macro_mw]
fakeram_256x64 = 1.65
fakeram7_128x64 = 1.1

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Generated clocks take their master's period
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the release, kept by the grade: 53% utilization
[[goal]]
figure = "die_area_um2"
max = 4500
