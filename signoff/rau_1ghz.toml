include = "signoff/rau_1ghz.limits.toml"
design = "designs/rau_1ghz.json"
# the last query of the RTL proof needs about an hour on a routed netlist, and its time-out is 2 minutes times this
patience = 40

# the patched copy of the frozen RTL, synthesized for 1,000 ps, and the grade's own layout
[files]
synth = "build/rau_1ghz/synth/rau.synth.v"
def = "build/rau_1ghz/final/rau.def"
gds = "build/rau_1ghz/final/rau.gds"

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
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after global placement and linked again by clock cluster after the clock tree"

[[allow]]
what = "unread_input"
names = ["ig_flit[72]", "ig_flit[73]", "ig_flit[74]", "ig_flit[75]", "ig_flit[76]", "ig_flit[77]", "ig_flit[78]", "ig_flit[79]", "ig_flit[80]", "ig_flit[81]", "ig_flit[82]", "ig_flit[83]", "ig_flit[84]", "ig_flit[85]", "ig_flit[86]", "ig_flit[87]", "ig_flit[88]", "ig_flit[89]", "ig_flit[90]", "ig_flit[91]", "ig_flit[92]", "ig_flit[93]"]
reason = "bits 93 to 72 of the ingress flit are reserved and ignored by the interface"

# a drop-in for the tile slot of release 1.1: its ports, pins, pin order and outline, with a layout of its own inside
[frozen]
start = "build/rau/final/rau.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the 850 MHz macro in the same tile slot, so its abstract must equal release 1.1's"
