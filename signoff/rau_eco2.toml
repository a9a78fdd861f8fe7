include = "signoff/rau.limits.toml"
design = "designs/rau_eco2.json"
# the last query of the RTL proof needs about an hour on the routed netlist, and its time-out is 2 minutes times this
patience = 40

# the copy of the frozen RTL with the exception-status and idle-flush patches, resynthesized with the 850 MHz
# settings, and release 1.2's routed macro after the idle-flush ECO and the hold repair on its routed database
[files]
synth = "build/rau_eco2/synth/rau.synth.v"
def = "build/rau_eco2/final/rau.def"
gds = "build/rau_eco2/final/rau.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_func.sdc"]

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
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after global placement and linked again by clock cluster after the clock tree; each ECO links its new flip-flops into the chains, this one by an assignment that keeps every chain within one flip-flop of the others"

[[allow]]
what = "unread_input"
names = ["ig_flit[72]", "ig_flit[73]", "ig_flit[74]", "ig_flit[75]", "ig_flit[76]", "ig_flit[77]", "ig_flit[78]", "ig_flit[79]", "ig_flit[80]", "ig_flit[81]", "ig_flit[82]", "ig_flit[83]", "ig_flit[84]", "ig_flit[85]", "ig_flit[86]", "ig_flit[87]", "ig_flit[88]", "ig_flit[89]", "ig_flit[90]", "ig_flit[91]", "ig_flit[92]", "ig_flit[93]"]
reason = "bits 93 to 72 of the ingress flit are reserved and ignored by the interface"

# release 1.2's routed macro, which make rebuilds byte for byte (make signoff-frozen)
[frozen]
start = "build/eco/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_081078_", "_084201_", "_084202_", "_084643_", "_084644_", "_085264_", "_085926_", "_085927_", "_085928_", "_086508_", "_087134_"]
reason = "the eleven gates of the old next-state cones of flush_active in the five banks and of the flush sequencer's start register drive nothing once the patched cones take their place, so the ECO removes them; the hold repair after it only adds delay cells in free sites and resizes or moves nothing"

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
