include = "signoff/rau_pair_1ghz.limits.toml"
design = "designs/rau_pair_1ghz_eco.json"

# port and clock buffers alone; every register is inside the two instances of rau
cells = 1199

[vars]
array_latency = "build/rau_1ghz_eco/rau_pair/timing/array_latency.tcl"

[files]
synth = "build/rau_pair/synth/rau_pair.synth.v"
def = "build/rau_1ghz_eco/rau_pair/final/rau_pair.def"
gds = "build/rau_1ghz_eco/rau_pair/final/rau_pair.gds"

# the source latency of the array clock at each corner, which make pair-array-latency writes
[[mode]]
name = "func"
sdc = ["constraints/rau_pair_1ghz_func.sdc"]
vars = { PAIR_ARRAY_LATENCY = "$array_latency" }

[[mode]]
name = "shift"
sdc = ["constraints/rau_pair_shift.sdc"]
vars = { PAIR_ARRAY_LATENCY = "$array_latency" }

# the 1 GHz speed grade after the idle-flush ECO on release 1.3's layout, placed twice; its views come from that
# ECO's layout, and its levels check reads that macro's own sign-off run
[[macro]]
name = "rau"
lef = "build/rau_1ghz_eco/views/rau.lef"
gds = "build/rau_1ghz_eco/final/rau.gds"
lib = { slow = "build/rau_1ghz_eco/views/rau_SS.lib", typical = "build/rau_1ghz_eco/views/rau_TT.lib", fast = "build/rau_1ghz_eco/views/rau_FF.lib" }
report = "build/signoff/rau_1ghz_eco.full/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { w_scan_en = 0, e_scan_en = 0 }
ports = ["w_scan_in*", "w_scan_out*", "e_scan_in*", "e_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched inside each instance after its placement"

# the pair's own netlist holds only port buffers, so the corners name the library of the port driver
[[corner]]
name = "SS"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# faults of the array level, each of which the pair's bench must catch, planted in the copy with both patches
[[fault]]
patch = "build/rau_1ghz_eco/pair_faults/through_reset.patch"
fails = "bench"

[[fault]]
patch = "build/rau_1ghz_eco/pair_faults/shared_reset.patch"
fails = "bench"

[[fault]]
patch = "build/rau_1ghz_eco/pair_faults/short_through.patch"
fails = "bench"

[[fault]]
patch = "build/rau_1ghz_eco/pair_faults/crossed_credit.patch"
fails = "bench"
