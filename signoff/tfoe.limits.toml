# ==============================================================
# tfoe.limits.toml : sign-off limits of the TFOE specification
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x34 = 1.2 }

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# The longest bound is one reg_clk period: a path from the asynchronous
# reg_rst_n to reg_ack ends on a port timed on reg_clk with 1.83 ns
# outside, so a bound of one core_clk period leaves it no time at all.
# Crossings into core_clk are still bounded to one core_clk period in
# the constraints.
[timing]
max_delay_ns = 4.069

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9042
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

# Base outline at RTL freeze: W = 207.36 um, the side that gives 50%
# utilization of the notched core. The figure is the bounding box.
[[goal]]
figure = "die_area_um2"
max    = 43000
