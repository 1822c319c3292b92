# ----------------------------------------------------------------------------
# wasaga_demod.limits.toml
# Wasaga-DEMOD sign-off limits from the specification
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 50,000 cells, because synthesis settings alone move
# the count by about half.
cells = 100000

[limits]
ir_drop_pct   = 2.0
clock_slew_ps = 45

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for analysis
[power]
macro_mw.fakeram_256x64     = 5.0
macro_mw.fakeregfile_64x64  = 4.0
macro_mw.fakeregfile_32x46  = 2.0

[timing]
max_slew_ns = 0.070

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0333]

# Scan shift at 200 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.000
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Channelizer, west edge
[[timing.port]]
name     = "chn_*"
modes    = ["func"]
input_ns = [0.0, 0.350]

# Soft output, east edge
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.450]

# AXI4-Lite configuration, south edge
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Fabric pass-through, north in and south out
[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# One data symbol every two cycles with all 32 slots in data
[[goal]]
figure = "bench_cycles_per_symbol"
max    = 2.0

# One burst estimate started every 256 cycles while jobs wait
[[goal]]
figure = "bench_cycles_per_estimate"
max    = 256

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen at RTL freeze: core 278.370 x 173.880 um at 50 % utilization,
# 1.6:1 with the long side east-west, die 280.530 x 176.040 um
[[goal]]
figure = "die_area_um2"
max    = 49385
