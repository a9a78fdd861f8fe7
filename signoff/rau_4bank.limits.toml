# four-bank derivative of Brivet-RAU: limits of the block specification

kind = "block"
kit = "asap7"

# about 40,000 placed cells with four banks; ceiling at twice that, as synthesis settings move the count
cells = 80000

[limits]
# static IR drop: 2% per rail in total, shared as 1.5% in the macro and 0.5% for the level above
ir_drop_pct = 1.5

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# static IR drop is taken with 3.0 mW per data SRAM and 1.2 mW per tag SRAM
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.2

# one clock domain at 850 MHz; scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# router ingress: signals from the router, 470 ps input delay; signals to the router, 530 ps output delay
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# router egress: the same split by direction
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# through bus: the neighbour is another instance, 590 ps on each side
[[timing.port]]
name = "thru_w_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "thru_e_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# reset, scan and clock pins on the south edge take the router budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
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

# sustained throughput from the workload run of the testbench; the spread-address rate holds at four banks
[[goal]]
figure = "bench_spread_adds_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_adds_per_kcycle"
min = 500

# outline of the derivative, fixed before its first placement: die 190.080 x 136.890 um (22 steps of the
# 8.64 um width grid by 499 rows), ratio 1.389 at 54.85% starting utilization, the nearest to 1.4 : 1 at 54%
# that the width grid and the row grid allow
[[goal]]
figure = "die_area_um2"
min = 26020.0
max = 26021.0
