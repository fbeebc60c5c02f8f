# ------------------------------------------------------------------
# capuchin_mmu_wide.limits.toml  Capuchin-MMU wide-macro derivative limits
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

# Macro power for IR analysis, each macro accessed every cycle: a
# 256 x 256 way macro reads the bits of two 256 x 128 macros, so it is
# taken at twice their 3.0 mW estimate
[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeregfile_32x46 = 0.4 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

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

# Core reset, clocks and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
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

# Outline of the 900 MHz block, 302.616 x 203.310 um, kept so that the
# derivative fits the same place in the core floorplan
[[goal]]
figure = "die_area_um2"
max    = 61525
