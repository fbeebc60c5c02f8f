# ------------------------------------------------------------------
# capuchin_mmu_1ghz.limits.toml  Capuchin-MMU 1.0 GHz grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# M1 to M7 for signals, M8 and M9 for power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, each macro accessed every cycle: the
# 900 MHz estimates of 3.0 and 0.4 mW scaled by 1,000 / 900 and rounded up
[power]
macro_mw = { fakeram_256x128 = 3.34, fakeregfile_32x46 = 0.45 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The external delays of the 900 MHz grade stand unchanged in picoseconds,
# so the time left inside the block shrinks by the whole 111 ps

# Lookup ports from the load-store unit
[[timing.port]]
name      = "ls*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Maintenance port
[[timing.port]]
name      = "mnt_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Table walker port
[[timing.port]]
name      = "wk_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite, timed on aclk
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.110]
output_ns = [0.0, 1.110]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "aresetn"
modes     = ["func"]
input_ns  = [0.0, 1.110]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Core reset, clocks and scan ports in functional mode, half the period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------
# Testbench figures
# ------------------------------------------------------------------

# Both ports, one lookup each per cycle, ERAT-resident phase
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1990

[[goal]]
figure = "bench_erat_hit_latency"
max    = 3

[[goal]]
figure = "bench_bank0_miss_latency"
max    = 9

[[goal]]
figure = "bench_bank1_miss_latency"
max    = 9

[[goal]]
figure = "bench_bank2_miss_latency"
max    = 9

[[goal]]
figure = "bench_bank3_miss_latency"
max    = 9

[[goal]]
figure = "bench_lpid_sweep_cycles"
max    = 600

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Outline of the 900 MHz grade, 302.616 x 203.310 um, kept so that the
# faster grade fits the same place in the core floorplan
[[goal]]
figure = "die_area_um2"
max    = 61525
