# Seacliff-PBUF ECO 4 (stored-packet queue size and indexing) on release 1.6,
# the tapeout base: sign-off limits, the same as the pbuf level's, from the specification

kind = "block"
kit  = "asap7"

# planned size 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power is assumed; the kit's macros have no power model
[power]
macro_mw.fakeram_256x128    = 4.0
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_64x64  = 2.0

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "qclk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "qclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets by interface and mode
[[timing.port]]
name      = ["lrx_*", "ltx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["qdesc_*", "qcpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name       = ["scan_*", "rst_n", "qrst_n"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and receive latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_rx_rate_pct"
min    = 99.0

[[goal]]
figure = "bench_tx_rate_pct"
min    = 99.0

[[goal]]
figure = "bench_aw_latency_cycles"
max    = 6

[[goal]]
figure = "bench_w_lag_cycles"
max    = 2

# Outline fixed at the RTL freeze: 279.845 x 199.298 um, what 46%
# starting utilization gave at 1.4:1
[[goal]]
figure = "die_area_um2"
min    = 55700
max    = 55800
