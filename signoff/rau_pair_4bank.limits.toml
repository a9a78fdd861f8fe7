# two abutted instances of the four-bank derivative of Brivet-RAU: limits of the block specification at the array level

kind = "block"
kit = "asap7"

[limits]
# static IR drop: 2% per rail in total, shared as 1.5% in the macro and 0.5% at this level
ir_drop_pct = 0.5

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

# power: the SRAMs lie inside the hardened instances, whose own runs count them at 3.0 mW per data SRAM
# and 1.2 mW per tag SRAM, so each instance here takes its own run's power

# one clock domain at 850 MHz; scan shift at 100 MHz; every clock of this level, real or virtual, is held to them
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# router ingress of either instance: signals from the router, 470 ps input delay; signals to the router, 530 ps output delay
[[timing.port]]
name = "*_ig_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# router egress: the same split by direction
[[timing.port]]
name = "*_eg_*"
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
