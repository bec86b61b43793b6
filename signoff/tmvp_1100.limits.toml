# Specification limits of the 1.1 GHz grade of the top level, tmvp_1100

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 1.1 GHz, scaled with the clock from the 1.0 GHz figures.
# The 128x64 SRAMs sit inside the partitions, whose own runs carry their power.
[power.macro_mw]
fakeram_256x64 = 1.65

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 0.909

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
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

# Port budgets by edge

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Test and reset ports in func mode take 30% of their clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency of the sustained workload

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 2000

[[goal]]
figure = "lookups_per_kcycle_per_scaler"
value = "bench_lookups_per_kcycle / bench_scalers_per_bank"
min = 1960

[[goal]]
figure = "bench_latency_cycles"
max = 15

# Outline of the release, kept by the grade: 52% utilization, with the partitions at 53%
[[goal]]
figure = "die_area_um2"
max = 41650
