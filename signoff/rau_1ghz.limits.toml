# Brivet-RAU hardened macro, 1 GHz speed grade: limits of the block specification
# the same macro, outline, pins and targets as at 850 MHz, with the clock at 1,000 ps

kind = "block"
kit = "asap7"

# about 52,000 placed cells; ceiling at twice that, as synthesis settings move the count
cells = 104000

[limits]
# static IR drop: 2% per rail in total, shared as 1.5% in the macro and 0.5% for the level above
ir_drop_pct = 1.5

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 3.0 mW per data SRAM and 1.2 mW per tag SRAM hold at 850 MHz;
# SRAM power is mostly switching, so it is scaled by 1000 / 850 and rounded up
macro_mw.fakeram_256x128 = 3.53
macro_mw.fakeram7_256x34 = 1.42

# one clock domain at 1 GHz; scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# every port budget keeps the share of the period that it has at 850 MHz (1,176 ps), rounded up to the picosecond,
# since the router and the neighbouring instance run on the same faster clock

# router ingress: signals from the router, 400 ps input delay (470 ps at 850 MHz); signals to the router, 451 ps output delay (530 ps)
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# router egress: the same split by direction
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# through bus: the neighbour is another instance, 502 ps on each side (590 ps at 850 MHz)
[[timing.port]]
name = "thru_w_*"
modes = ["func"]
input_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "thru_e_*"
modes = ["func"]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# reset, scan and clock pins on the south edge take the router budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# sustained throughput from the workload run of the testbench
[[goal]]
figure = "bench_spread_adds_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_adds_per_kcycle"
min = 500

# the outline of the 850 MHz macro, so that the grade drops into the same tile slot:
# die 216.000 x 153.900 um, ratio 1.40 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33242.0
max = 33243.0
