include = "signoff/rau_4bank.limits.toml"
design = "designs/rau_4bank.json"
# the last query of the RTL proof needs about an hour on a routed netlist, and its time-out is 2 minutes times this
patience = 40

# the patched copy of the frozen RTL at four banks, synthesized for 850 MHz, and the derivative's own layout
[files]
synth = "build/rau_4bank/synth/rau_4bank.synth.v"
def = "build/rau_4bank/final/rau_4bank.def"
gds = "build/rau_4bank/final/rau_4bank.gds"

# the ports and the clock are the release's, so the derivative takes the release's constraints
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
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched after global placement and linked again by clock cluster after the clock tree"

[[allow]]
what = "unread_input"
names = ["ig_flit[72]", "ig_flit[73]", "ig_flit[74]", "ig_flit[75]", "ig_flit[76]", "ig_flit[77]", "ig_flit[78]", "ig_flit[79]", "ig_flit[80]", "ig_flit[81]", "ig_flit[82]", "ig_flit[83]", "ig_flit[84]", "ig_flit[85]", "ig_flit[86]", "ig_flit[87]", "ig_flit[88]", "ig_flit[89]", "ig_flit[90]", "ig_flit[91]", "ig_flit[92]", "ig_flit[93]"]
reason = "bits 93 to 72 of the ingress flit are reserved and ignored by the interface"
