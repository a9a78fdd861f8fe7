include = "signoff/rau.limits.toml"
design = "designs/rau_eco.json"
# the last query of the RTL proof needs about an hour on the routed netlist, and its time-out is 2 minutes times this
patience = 40

# the patched copy of the frozen RTL, resynthesized, and the routed macro after the ECO
[files]
synth = "build/eco/synth/rau.synth.v"
def = "build/eco/final/rau.def"
gds = "build/eco/final/rau.gds"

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
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after global placement and linked again by clock cluster after the clock tree; the ECO links its new flip-flops into the nearest chain"

[[allow]]
what = "unread_input"
names = ["ig_flit[72]", "ig_flit[73]", "ig_flit[74]", "ig_flit[75]", "ig_flit[76]", "ig_flit[77]", "ig_flit[78]", "ig_flit[79]", "ig_flit[80]", "ig_flit[81]", "ig_flit[82]", "ig_flit[83]", "ig_flit[84]", "ig_flit[85]", "ig_flit[86]", "ig_flit[87]", "ig_flit[88]", "ig_flit[89]", "ig_flit[90]", "ig_flit[91]", "ig_flit[92]", "ig_flit[93]"]
reason = "bits 93 to 72 of the ingress flit are reserved and ignored by the interface"

# release 1.1's routed macro, which make rebuilds from the frozen flow
[frozen]
start = "build/rau/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_060094_", "_060095_", "_060096_", "_060097_", "_060098_", "_060099_"]
reason = "the six gates of the old read-mux cones of reply_value_q[1:0] drive nothing once the patched cones take their place, so the ECO removes them"

# bounds from the size of the patch, about twice the counts that the block specification gives in its section on the ECO
[[goal]]
figure = "cells_added"
max = 400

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
