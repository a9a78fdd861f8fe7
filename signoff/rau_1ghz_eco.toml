include = "signoff/rau_1ghz.limits.toml"
design = "designs/rau_1ghz_eco.json"
# the last query of the RTL proof needs about an hour on a routed netlist, and its time-out is 2 minutes times this
patience = 40

# the copy of the frozen RTL with the exception-status and idle-flush patches, synthesized with the grade's
# libraries and constraints for 1,000 ps, and release 1.3's routed grade after the idle-flush ECO and the hold
# repair on its routed database
[files]
synth = "build/rau_1ghz_eco/synth/rau.synth.v"
def = "build/rau_1ghz_eco/final/rau.def"
gds = "build/rau_1ghz_eco/final/rau.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_1ghz_func.sdc"]

# scan shift runs at 100 MHz in both grades, so the grade shares the release's shift constraints
[[mode]]
name = "shift"
sdc = ["constraints/rau_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after global placement and linked again by clock cluster after the clock tree; the ECO links its new flip-flops into the chains by an assignment that keeps every chain within one flip-flop of the others"

[[allow]]
what = "unread_input"
names = ["ig_flit[72]", "ig_flit[73]", "ig_flit[74]", "ig_flit[75]", "ig_flit[76]", "ig_flit[77]", "ig_flit[78]", "ig_flit[79]", "ig_flit[80]", "ig_flit[81]", "ig_flit[82]", "ig_flit[83]", "ig_flit[84]", "ig_flit[85]", "ig_flit[86]", "ig_flit[87]", "ig_flit[88]", "ig_flit[89]", "ig_flit[90]", "ig_flit[91]", "ig_flit[92]", "ig_flit[93]"]
reason = "bits 93 to 72 of the ingress flit are reserved and ignored by the interface"

# release 1.3's routed grade, which make rebuilds byte for byte (make signoff-frozen); its ports, pins, pin order
# and outline are release 1.1's, which the grade's own configuration holds
[frozen]
start = "build/rau_1ghz/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_083624_", "_083625_", "_084189_", "_084190_", "_084191_", "_084692_", "_084694_", "_085284_", "_085285_", "_085287_", "_085288_", "_085856_", "_085857_", "_086268_", "rebuffer3687"]
reason = "the fourteen gates of the old next-state cones of flush_active in the five banks and of the flush sequencer's start register, and one buffer that the grade's timing repair put on such a cone, drive nothing once the patched cones take their place, so the ECO removes them; the hold repair after it only adds delay cells in free sites and resizes or moves nothing"

# Bounds from the size of the patch, about twice the counts that the specification gives (section Idle flush ECO): one
# 8-bit register, an 8-bit equality compare and its next-state mux a bank, 40 flip-flops and up to about 300 gates
# at five banks, so about 340 cells added and 700 allowed; the old end compare with 255 and the start's next-state
# logic it replaces, up to about 15 gates a bank, 75 at five banks, so 150 removed; each added cell brings one new
# net and touches about one more, about 700 nets, so 1,500 rerouted. Every other cell is locked, so nothing moves,
# and only the hold repair may resize (as for release 1.2's ECO: 50).
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
