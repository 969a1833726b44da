# Reclaim-unit tracker and victim selector: the specification's limits.
# Names of clocks, modes and ports are those of the architecture's section 1 and 2.

kind = "block"
kit = "asap7"
# Planned size about 50,000 placed instances; this is a ceiling at twice that,
# since synthesis settings alone move the count by half.
cells = 100000

[limits]
# At most 3% static drop per rail at 1.25 times the burst power. Static drop
# scales linearly with current, so this is 3% / 1.25 at the burst power itself.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"          # signals on M1 to M7
top_supply_layer = "M9"   # M8 and M9 carry power only

[power]
# The burst: all four decrement ports saturated, victim requests back to back.
workload = "+test=burst"
macro_mw = { fakeregfile_128x64 = 1.2, fakeram7_2048x39 = 2.5 }

# ---- clocks: the first entry that matches binds, so every entry names its modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.035]

# ---- port budgets (external delay: the SDC's -min at most the first, -max at least the second)
[[timing.port]]
name = ["dec_*", "ins_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["vic_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports, and in shift mode every other port on the 100 MHz shift clock:
# 40% of the period outside the block.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# ---- throughput and test time, from the bench's FIGURE lines
[[goal]]
figure = "bench_distinct_dec_per_kcycle"   # 4 decrements a cycle on distinct banks, steady state
min = 4000

[[goal]]
figure = "bench_random_dec_per_kcycle"     # at least 3 a cycle on a uniform-random stream
min = 3000

[[goal]]
figure = "bench_mbist_cycles"              # all nine macros under 40,000 cycles
max = 39999

# ---- outline, fixed at RTL freeze: 54% utilisation over the core less the keep-out, at 1.8:1
# (die 238.57 x 132.57 um)
[[goal]]
figure = "die_area_um2"
min = 31600
max = 31660
