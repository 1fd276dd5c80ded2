# ==============================================================
# tfoe_fast.limits.toml : limits of the 1228.8 MHz speed grade
# ==============================================================

# The speed grade is the reduced outline with ECO 1's logic, closed at
# ten times the 122.88 Msps front-end rate. Every limit but the core
# period, the macro power and the cell ceiling is the reduced outline's.

kind  = "block"
kit   = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power scales with the access rate: 2.0 and 1.2 mW at 1105.92 MHz
# become 2.23 and 1.34 mW at 1228.8 MHz, rounded up.
[power]
macro_mw = { fakeram_256x64 = 2.23, fakeram7_256x34 = 1.34 }

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# The longest bound is one reg_clk period, as for the released levels:
# a path from the asynchronous reg_rst_n to reg_ack ends on a port timed
# on reg_clk with 1.83 ns outside.
[timing]
max_delay_ns = 4.069

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.069
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

# The budgets outside the block stay in picoseconds at the faster clock.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name      = "est_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq"]
modes     = ["func"]
input_ns  = [0.0, 1.83]
output_ns = [0.0, 1.83]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# --------------------------------------------------------------
# Throughput and latency
# --------------------------------------------------------------

[[goal]]
figure = "bench_occasion_cycles"
max    = 46000

[[goal]]
figure = "report_latency_margin"
value  = "bench_report_latency - 2304 * bench_passes"
max    = 6500

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The reduced outline: 0.96 W x W with W = 207.36 um, as a bounding box.
[[goal]]
figure = "die_area_um2"
max    = 41280
