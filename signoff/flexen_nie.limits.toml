kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER AND ROUTING
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_submission"
max = 8.0

[[goal]]
figure = "bench_cycles_per_completion"
max = 8.0

[[goal]]
figure = "prp_entries_per_lane_cycle"
value = "bench_prp_entries_per_cycle / bench_prp_lanes"
min = 0.95

# OUTLINE
# Fixed at RTL freeze: 52% starting utilization of the frozen scan netlist
# (7,091.3 um2 of cells, 20,412.8 um2 of macros), core 335.45 x 157.68 um,
# die 339.77 x 162.00 um.
[[goal]]
figure = "die_area_um2"
min = 55000.0
max = 55100.0
