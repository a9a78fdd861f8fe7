include = "signoff/rau_1ghz.limits.toml"
design = "designs/rau_1ghz_eco.json"
# the last query of the RTL proof needs about an hour on a routed netlist, and its time-out is 2 minutes times this
patience = 40

# the copy of the frozen RTL with the exception-status, idle-flush, pending-sums and clean-idle patches, synthesized
# with the grade's libraries and constraints for 1,000 ps, and release 1.3's routed grade after the ECO of the last
# three, the clock slew stage and the hold repair on its routed database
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
except = ["_056287_", "_056295_", "_056298_", "_056299_", "_056300_", "_056301_", "_062584_", "_076369_", "_076370_", "_076371_", "_076374_", "_076377_", "_076378_", "_076379_", "_076380_", "_076381_", "_080339_", "_080340_", "_080341_", "_080342_", "_080343_", "_080344_", "_080345_", "_080346_", "_080347_", "_080348_", "_080349_", "_080350_", "_080352_", "_080353_", "_080354_", "_080356_", "_080357_", "_080358_", "_080359_", "_080360_", "_080361_", "_080362_", "_080364_", "_080367_", "_080368_", "_080369_", "_080373_", "_080374_", "_080376_", "_080377_", "_080378_", "_080382_", "_080383_", "_080384_", "_080387_", "_080388_", "_080389_", "_080391_", "_080392_", "_080393_", "_080394_", "_080395_", "_080396_", "_080397_", "_080399_", "_080400_", "_080401_", "_080403_", "_080404_", "_080405_", "_080408_", "_080409_", "_080410_", "_080413_", "_080414_", "_080415_", "_080419_", "_080420_", "_080421_", "_080422_", "_080424_", "_080425_", "_080426_", "_080430_", "_080431_", "_080432_", "_080435_", "_080436_", "_080437_", "_080440_", "_080441_", "_080457_", "_080458_", "_080459_", "_080460_", "_080461_", "_080462_", "_080463_", "_080465_", "_080467_", "_080468_", "_080471_", "_080473_", "_080476_", "_080477_", "_080478_", "_080482_", "_080483_", "_080486_", "_080487_", "_080490_", "_080491_", "_080492_", "_080495_", "_080496_", "_080499_", "_080500_", "_080501_", "_080505_", "_080506_", "_080508_", "_080509_", "_080512_", "_083624_", "_083625_", "_084189_", "_084190_", "_084191_", "_084547_", "_084692_", "_084694_", "_085284_", "_085285_", "_085287_", "_085288_", "_085856_", "_085857_", "_086255_", "_086256_", "_086257_", "_086258_", "_086259_", "_086260_", "_086261_", "_086265_", "_086267_", "_086268_", "_086274_", "rebuffer2202", "rebuffer2221", "rebuffer3687"]
reason = "the 147 cells of the old next-state cones of the registers that the three patches change (flush_active in the five banks, the flush sequencer's start register, the idle counter, its fired flag and the epoch counter), with any buffer that timing repair put on them, drive nothing once the patched cones take their place, so the ECO removes them (listed by flow_eco2/removed_cells.py from the start and final DEF); the clock slew stage and the hold repair after it add buffers and delay cells in free sites, the clock slew stage makes a few clock buffers larger in place, and nothing moves"

# Bounds from the size of the patches and the stages after them (specification, section Idle flush ECO, Size):
# about 340 cells for the idle-flush patch, 260 for the pending-sums patch and up to 370 for the clean-idle patch,
# whose cone copies the AND trees over each bank's 256 inverted dirty flags, which the routed logic groups otherwise;
# the clock slew stage adds up to about 30 clock buffers and the hold stage about 210 delay cells, so about 1,200
# added, and 1,300 allowed. The old next-state logic that the patches replace is about 225 gates, so 450 removed.
# Each added cell brings one new net; the copied dirty trees load up to 1,280 dirty-flag nets, and every other added
# cell touches about one more, so about 3,400 rerouted, and 4,500 allowed. Every other cell is locked, so nothing
# moves, and only the clock slew stage and the hold repair may resize (50).
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4500
