include = "signoff/rau.limits.toml"
design = "designs/rau.json"
patience = 3

[files]
synth = "build/rau/synth/rau.synth.v"
def = "build/rau/final/rau.def"
gds = "build/rau/final/rau.gds"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
