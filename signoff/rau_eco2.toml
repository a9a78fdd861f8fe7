include = "signoff/rau.limits.toml"
design = "designs/rau_eco2.json"
# the last query of the RTL proof needs about an hour on the routed netlist, and its time-out is 2 minutes times this
patience = 40

# the synthesized netlist of the copy of the frozen RTL with the exception-status, idle-flush, pending-sums and
# clean-idle patches, built as an ECO: release 1.2's synthesized netlist with the cone edits of the last three patches
# (flow_eco2/eco2.mk, eco2-reference, which says why), and release 1.2's routed macro after the ECO of those three
# patches, the clock slew stage and the hold repair on its routed database
[files]
synth = "build/rau_eco2/reference/rau.synth.v"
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
except = ["_057135_", "_059394_", "_059417_", "_059418_", "_059419_", "_059420_", "_059421_", "_062985_", "_063500_", "_063501_", "_063503_", "_073279_", "_075537_", "_075539_", "_075540_", "_076705_", "_076707_", "_076709_", "_076711_", "_080739_", "_080740_", "_080741_", "_080742_", "_080743_", "_080744_", "_080745_", "_080748_", "_080749_", "_080750_", "_080751_", "_080752_", "_080753_", "_080754_", "_080757_", "_080758_", "_080759_", "_080760_", "_080761_", "_080762_", "_080765_", "_080766_", "_080767_", "_080768_", "_080769_", "_080770_", "_080772_", "_080773_", "_080774_", "_080775_", "_080778_", "_080779_", "_080780_", "_080783_", "_080784_", "_080785_", "_080787_", "_080788_", "_080789_", "_080790_", "_080791_", "_080792_", "_080793_", "_080796_", "_080797_", "_080798_", "_080800_", "_080801_", "_080802_", "_080803_", "_080806_", "_080807_", "_080808_", "_080809_", "_080810_", "_080811_", "_080813_", "_080814_", "_080815_", "_080816_", "_080818_", "_080819_", "_080820_", "_080821_", "_080822_", "_080823_", "_080824_", "_080825_", "_080827_", "_080828_", "_080829_", "_080831_", "_080832_", "_080833_", "_080834_", "_080836_", "_080837_", "_080838_", "_080839_", "_080841_", "_080842_", "_080843_", "_080844_", "_080845_", "_080846_", "_080855_", "_080856_", "_080857_", "_080858_", "_080859_", "_080860_", "_080861_", "_080863_", "_080865_", "_080867_", "_080869_", "_080871_", "_080872_", "_080873_", "_080875_", "_080876_", "_080878_", "_080882_", "_080887_", "_080890_", "_080895_", "_080897_", "_080899_", "_081078_", "_084201_", "_084202_", "_084643_", "_084644_", "_085264_", "_085926_", "_085927_", "_085928_", "_086508_", "_087134_", "_087140_", "hold6657", "hold6663", "hold6817", "hold6818", "rebuffer1791", "rebuffer691"]
reason = "the 145 cells of the old next-state cones of the registers that the three patches change (flush_active in the five banks, the flush sequencer's start register, the idle counter, its fired flag and the epoch counter), with any buffer that timing repair put on them, drive nothing once the patched cones take their place, so the ECO removes them (listed by flow_eco2/removed_cells.py from the start and final DEF); the clock slew stage and the hold repair after it add buffers and delay cells in free sites, the clock slew stage makes a few clock buffers larger in place, and nothing moves"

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
