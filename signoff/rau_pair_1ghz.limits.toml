# two abutted Brivet-RAU instances of the 1 GHz speed grade: limits of the block specification at the array level

kind = "block"
kit = "asap7"

[limits]
# static IR drop: 2% per rail in total, shared as 1.5% in the macro and 0.5% at this level
ir_drop_pct = 0.5

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

# power: the SRAMs lie inside the hardened instances, whose own runs count them,
# so each instance here takes its own run's power

# one clock domain at 1 GHz; scan shift at 100 MHz; every clock of this level, real or virtual, is held to them
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# every port budget keeps the share of the period that it has at 850 MHz (1,176 ps), rounded up to the picosecond

# router ingress of either instance: signals from the router, 400 ps input delay; signals to the router, 451 ps output delay
[[timing.port]]
name = "*_ig_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# router egress: the same split by direction
[[timing.port]]
name = "*_eg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# through bus: the neighbour is another instance, 502 ps on each side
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
