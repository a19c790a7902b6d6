# Seacliff-PBUF ECO 4 (stored-packet queue size and indexing) on release 1.8,
# the speed grade: sign-off limits, the same as pbuf_hs's, from the specification

kind = "block"
kit  = "asap7"

# planned size 60,000 cells: release 1.1 synthesized 58,031, and the faster
# clock adds pipeline registers and larger cells; synthesis settings alone move
# the count by half
cells = 120000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power is assumed; the kit's macros have no power model. The figures of
# 4.0 and 2.0 mW hold at 1.06 GHz and scale with the access rate: by 943/870
# on clk, and for the two-clock queues by half as much, since one port runs on
# qclk (rounded up)
[power]
macro_mw.fakeram_256x128    = 4.34
macro_mw.fakeram_256x64     = 2.17
macro_mw.fakeregfile_64x64  = 2.09

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.870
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

# Port budgets by interface and mode; the neighbours' delays stay as at 1.06 GHz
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

# Outline of releases 1.0 and 1.1 (279.845 x 199.298 um), so that the speed
# grade replaces them in the chip's floorplan unchanged
[[goal]]
figure = "die_area_um2"
min    = 55700
max    = 55800
