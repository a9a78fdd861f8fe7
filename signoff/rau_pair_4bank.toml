include = "signoff/rau_pair_4bank.limits.toml"
design = "designs/rau_pair_4bank.json"
# the derivative's pair bench compiled for over 50 minutes on one core (one file of the testbench's programs), and
# each planted fault compiles it again; with the patience of 3 that the command took unset, that compile timed out
# at 60 minutes, and every time-out is multiplied by this
patience = 10

# port and clock buffers alone; every register is inside the two instances of rau_4bank
cells = 1199

[vars]
array_latency = "build/rau_4bank/rau_pair/timing/array_latency.tcl"

[files]
synth = "build/rau_4bank/rau_pair/synth/rau_pair_4bank.synth.v"
def = "build/rau_4bank/rau_pair/final/rau_pair_4bank.def"
gds = "build/rau_4bank/rau_pair/final/rau_pair_4bank.gds"

# the source latency of the array clock at each corner, which make deriv-pair-array-latency writes
[[mode]]
name = "func"
sdc = ["constraints/rau_pair_func.sdc"]
vars = { PAIR_ARRAY_LATENCY = "$array_latency" }

[[mode]]
name = "shift"
sdc = ["constraints/rau_pair_shift.sdc"]
vars = { PAIR_ARRAY_LATENCY = "$array_latency" }

# the four-bank derivative placed twice; its views come from its own layout, and its levels check reads the
# derivative's own sign-off run
[[macro]]
name = "rau_4bank"
lef = "build/rau_4bank/views/rau_4bank.lef"
gds = "build/rau_4bank/final/rau_4bank.gds"
lib = { slow = "build/rau_4bank/views/rau_4bank_SS.lib", typical = "build/rau_4bank/views/rau_4bank_TT.lib", fast = "build/rau_4bank/views/rau_4bank_FF.lib" }
report = "build/signoff/rau_4bank.full/report.json"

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

# faults of the array level, each of which the pair's bench must catch, planted in the derivative's sources
# (make deriv-pair-faults moves their paths there)
[[fault]]
patch = "build/rau_4bank/pair_faults/through_reset.patch"
fails = "bench"

[[fault]]
patch = "build/rau_4bank/pair_faults/shared_reset.patch"
fails = "bench"

[[fault]]
patch = "build/rau_4bank/pair_faults/short_through.patch"
fails = "bench"

[[fault]]
patch = "build/rau_4bank/pair_faults/crossed_credit.patch"
fails = "bench"

# the guard bit inverted in the all-ones term of the adder's rounding carry, the survivor of the patched
# pair's mutant draw, which the derivative's pair bench catches with its rounding cases
[[fault]]
patch = "build/rau_4bank/pair_faults/round_carry.patch"
fails = "bench"
