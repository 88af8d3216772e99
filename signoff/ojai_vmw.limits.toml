# Ojai-VMW volume map walker: the specification's limits for the hardened block ojai_vmw.
# Targets: SS 0.63 V 100 C with 5% OCV (hold also at FF); clk_core 1.08 GHz, clk_noc 1.25 GHz,
# scan shift 100 MHz; setup uncertainty 3% of period, hold 8 ps; port budgets as shares of each
# interface's own period; signals on M1 to M7, M8 and M9 carry the chip's power; 2.5% static IR drop.
kind = "block"
kit = "asap7"
cells = 156000                 # ceiling: twice the planned 78,000 instances at 96 walk contexts

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 0.8             # bound on a clock-domain crossing: the shorter period, clk_noc

# Functional mode: each clock at its own period, setup uncertainty 3% of it, hold 8 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.0278]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# Scan shift: every clock port is driven by the 100 MHz shift clock.
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode, as shares of the interface's own clock period.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock, reset, test and scan ports: half of the period in either mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and latency from the bench's FIGURE lines.
[[goal]]
figure = "bench_hit_per_kcycle"   # hit translations per 1,000 clk_core cycles, steady state
min = 999

[[goal]]
figure = "bench_miss_rate_pct"    # walks per cycle as a share of contexts / DRAM round trip
min = 85

[[goal]]
figure = "bench_hit_latency_cycles"   # request handshake to response valid, no contention
max = 6

# Outline fixed at RTL freeze: die of 397.17 x 154.44 um (core 395.01 x 152.28 um, 2.59:1)
# at 62% starting utilization. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
max = 61339
