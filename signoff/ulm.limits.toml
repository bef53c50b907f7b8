# Jonkoping-ULM, flat block: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

# static IR drop per rail; each bank counts with its own Liberty power on
# the workload (about 6.2 mW), above the 1.8 mW a macro that the
# requirements take, so power.macro_mw adds nothing and is not set
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# operand collectors, north edge
[[timing.port]]
name = ["oc_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# load-store unit, south edge
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# dispatcher, west edge
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# L2, east edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# reset and test ports, west edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained mix: two register reads, one register write and one
# conflict-free 16-lane shared access every two cycles
[[goal]]
figure = "bench_cycles_per_mix"
max = 2.0

# conflict-free register read, request to port
[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# outline frozen at RTL freeze: die 253.260 x 126.630 um, 2:1, sized at 48%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 32070.0
max = 32071.0
