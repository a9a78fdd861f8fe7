# Brivet-RAU

Brivet-RAU is the remote-store atomic accumulator of one tile of a 256-tile
graph processor. It takes FP32 add-stores from the tile router on a 96-bit
credit link, combines updates to the same address in five pending-sum banks
(256 lines of four words each, in SRAM), and sends the combined add-stores to
home memory on a 192-bit credit link. Flag stores leave only after every older
sum. The block also carries the compute tiles' 272-bit broadcast bus from its
west edge to its east edge in exactly two cycles. It is hardened once as an
ASAP7 macro of 216.000 x 153.900 um at 850 MHz and abutted to its neighbours
in every tile.

A 1 GHz speed grade of the same macro, `rau_1ghz`, has the release 1.2
function, outline and pins, laid out again for a 1,000 ps clock (see below).

![Routed layout of rau](doc/images/rau_routed.png)

The picture shows the routed block: five bank columns of a data SRAM over its
tag SRAM against the north edge, the through-bus register columns and pins on
the west and east edges, and the router pins on the south edge. `make
readme-image` draws it from the final DEF.

**Release 1.3** adds the 1 GHz speed grade `rau_1ghz`
and its array check `rau_pair_1ghz`: the release 1.2 function (the frozen
RTL with `eco/exceptions.patch`), synthesized for 1,000 ps with LVT and SLVT
logic cells and laid out by the release's flow with the grade's settings in
`flow_1ghz/`, in release 1.1's outline and with its pins copied exactly
(`make grade-final grade-views`, in `build/rau_1ghz/final` and
`build/rau_1ghz/views`). The plan is the block specification's section 1 GHz
speed grade and the record `runs/speed_grade.rst`.

The grade is **signed off** in release 1.3's whole run: one `make signoff`
of all six levels on a clean clone of commit 3d86c39, with an empty
`build/`, ran 220 minutes (three lines side by side, peak memory 43.1 GB)
and ended with exit 0 (`runs/release_1_3.rst`):

    build/rau/final/rau.def: OK
    build/eco/final/rau.def: OK
    SIGNOFF PASS rau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rau_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rau_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rau_pair (not signed off): 27 passed; open: parasitics; ...
    SIGNOFF OPEN rau_pair_1ghz (not signed off): 28 passed; open: parasitics; ...
    SIGNOFF OPEN rau_pair_eco (not signed off): 28 passed; open: parasitics; ...

The grade has setup +21.7 ps at SS at 1,000 ps, hold +7.2 ps at FF, SLVT on
8.27% of the cells and the pins of release 1.1 (the sign-off `frozen` check
and `make grade-checks`). Every own check of the three macros passed with
its negative run, and every recorded figure repeated. The pairs are open on
their 'tool:' row alone. The `lock` check had no reference to compare in the
first four runs, since the clone lay outside the working area; `signoff lock`
in the clone then passed, as did the lock check of the two later runs (see
the record). `make release` then ran level by level on the same layouts, at the same
commit, with the lock compared in every run: `SIGNOFF PASS rau: 29 passed`,
`SIGNOFF PASS rau_eco: 30 passed`, `SIGNOFF PASS rau_1ghz: 30 passed`, each
with its 15 recorded figures repeated. The three pairs failed the release
bars on their 'tool:' row alone, which counts as a failure there
(`SIGNOFF FAIL rau_pair: 29 passed; failed: parasitics`, and the same for
`rau_pair_eco` and `rau_pair_1ghz`), with lock, record and the four planted
faults passing.

**Delivered in release 1.3**, from the layouts of commit 3d86c39: `rau_eco`
at 850 MHz (`build/eco/final`, `build/eco/views`, unchanged from release 1.2
byte for byte) and `rau_1ghz` at 1 GHz (`build/rau_1ghz/final`,
`build/rau_1ghz/views`). `rau` stays release 1.1's frozen macro.

**Release 1.2** adds status register 5, arithmetic exceptions (NaN sum and
overflow), to the released macro as a functional ECO on its routed database.
The delivered macro is the ECO layout `rau_eco` (`make eco-final eco-views`,
in `build/eco/final` and `build/eco/views`), with the pins, pin order and
outline of release 1.1. Release 1.1 stays frozen: its RTL, testbench,
constraints and synthesis script are unchanged, its layout scripts changed
only where release 1.3's grade needed them, `make` still builds its routed
database, and `make signoff-frozen` checks that its final DEF equals release
1.1's byte for byte, and that the ECO's final DEF equals
release 1.2's (a digest taken from a build of the release 1.2 commit,
e8e6063). The change is the patch
`eco/exceptions.patch`, which `make` applies to a copy of the RTL and
testbench; the ECO stages are in `flow_eco/` and the record in
`runs/eco_exceptions.rst`.

Release 1.2 is **signed off** at the macro level. One `make signoff` on a
clean checkout of commit 8ac9c4e, with an empty `build/`, ran 232 minutes and
ended with exit 0 (`runs/eco_exceptions.rst`, section Whole run):

    build/rau/final/rau.def: OK
    SIGNOFF PASS rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rau_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rau_pair (not signed off): 28 passed; open: parasitics; ...
    SIGNOFF OPEN rau_pair_eco (not signed off): 28 passed; open: parasitics; ...

The frozen flow rebuilt release 1.1's final DEF byte for byte, and every own
check passed with its negative run on both macros. The frozen check of
`rau_eco` held ports, pins, pin order, outline and the placement of every
cell of release 1.1, the six removed gates excepted, and measured 222 cells
added, 6 removed, none resized or moved, and 615 nets routed again, within
the ECO's own goals (400, 150, 50, 0 and 1,500). Both array checks are open
on their 'tool:' row alone (see open items). `make release` then ran level by level on those layouts, each level after its
record: `SIGNOFF PASS rau: 29 passed`, `SIGNOFF PASS rau_eco: 30 passed` (on
the testbench of commit 062a527), and both pairs failing the release bars on
their 'tool:' row alone, which counts as a failure there
(`SIGNOFF FAIL rau_pair: 29 passed; failed: parasitics`, `SIGNOFF FAIL rau_pair_eco: 29 passed; failed: parasitics`).

Release 1.3 is commit 3d86c39, release 1.1 commit 18dac72, release 1.0 commit 4541f3c; the integrator's
reference is `doc/integration.rst`.

## Targets and results

Figures of `rau`, `rau_eco` and `rau_1ghz` from release 1.3's whole run of
commit 3d86c39 above (`runs/release_1_3.rst`), unless the row names another
run; its sign-off figures and own checks equal those of release 1.2's whole
run (commit 8ac9c4e) for `rau` and `rau_eco` and those of the grade's own
sign-off at commit 66058c8 for `rau_1ghz`.

| Target | Specification | `rau_1ghz`, 1 GHz grade | `rau_eco`, release 1.2 | `rau`, release 1.1 | Status |
|---|---|---|---|---|---|
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | die 216.000 x 153.900 um, 53.83% entering placement; ports, pins, pin order and outline equal to release 1.1 (sign-off `frozen`, `make grade-checks`) | die 216.000 x 153.900 um (33,242 um2), the same pins and pin order (`make eco-checks`) | die 216.000 x 153.900 um, ratio 1.404, 53.95% entering placement | met |
| placed cells | about 52,000 | 57,760 final | 57,682 final | 52,962 after placement repair; 57,466 final, of which 2,917 hold buffers | met |
| SRAMs | eight planned (four banks) | ten | ten | ten, five banks chosen to come nearest the planned cell count (`runs/bank_count.rst`) | as accepted |
| setup at SS | no negative slack at the level's period | +21.7 ps at 1,000 ps | +52.5 ps at 1,176 ps | +55.3 ps at 1,176 ps, TNS 0, extracted, 5% OCV, 10% on SRAMs | met |
| hold at SS, TT and FF | no negative slack | +7.2 ps at FF, +14.7 ps at TT, +23.0 ps at SS | +1.7 ps at FF, +10.4 ps at TT, +23.2 ps at SS | +1.8 ps at FF, +10.4 ps at TT, +23.0 ps at SS | met |
| clock tree | insertion at most 350 ps, skew at most 80 ps, SRAM pins included | SS 267.3 / 63.3 ps, TT 195.6 / 46.2 ps, FF 158.0 / 38.7 ps | SS 270.9 / 73.6 ps, TT 207.2 / 56.7 ps, FF 172.0 / 49.4 ps | SS 270.8 / 73.6 ps, TT 207.1 / 56.8 ps, FF 172.0 / 49.4 ps (`make clock-tree-check`) | met |
| clock slew at TT | at most 60 ps | 26.4 ps | 24.6 ps | 24.6 ps | met |
| static IR drop | 1.5% in the macro | 0.82% (5.8 mV) with the SRAM power scaled to 1 GHz | 0.82% (5.7 mV) | 0.82% (5.7 mV), at the top of the bank channels | met |
| DRC, LVS, routing | kit deck, no open or short | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass; DRC read 71 of 352 windows, and three further draws of 71 on the layout of release 1.0 found no judged marker; SRAMs are black boxes | met |
| spread-address throughput | 1,000 add-stores per 1,000 cycles | 1,000 | 1,000 | 1,000 (`bench_spread_adds_per_kcycle`) | met |
| single-address throughput | 500 per 1,000 cycles | 500 | 500 | 500 (`bench_single_adds_per_kcycle`) | met |
| lone add-store latency | SRAM write within 8 cycles | unchanged logic | unchanged logic | 8th edge with 5 banks, 7th with 4 (own latency test, sweeps active) | met |
| SLVT share | at most 28% of cells | 8.27% (4,777 of 57,760; 3.46% with fillers and taps) | 0% | 0% | met |
| Liberty views | within 10 ps of flat timing | every port arc within 1.0 ps, every shared-edge path within 0.7 ps, at SS, TT and FF (`make grade-checks`) | every port arc within 0.1 ps; every shared-edge path within 10 ps, the worst ones within 0.5 ps, at SS, TT and FF (`make eco-checks`) | every port arc within 1.5 ps, every shared-edge path of the pair within 0.6 ps (`make views-check`) | met |
| mutants, coverage | 85% / 70%; 90% lines and branches | 30 of 30, 20 of 20; 100% lines, 99.5% branches | 100% in the default draw, draws 8 and 9 pass with three survivors that the record explains; 100% lines, 99.5% branches | 30 of 30, 19 of 20 in the default draw; 100% lines, 99.5% branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | both pass; 920 of 42,297 RTL compare points rest on random cycles; the routed netlist also proved equal to the patched RTL (`make grade-equiv`) | both pass; 1,185 of 42,297 RTL compare points rest on random cycles; the ECO netlist also proved equal to the patched RTL (`make eco-equiv`) | both pass; 921 of 42,261 RTL compare points rest on random cycles (`runs/equiv_points.rst`) | met |
| power | none | 65.1 mW at TT on the workload at 1 GHz, 53.0 mW of it the SRAMs' estimate | 55.6 mW at TT on the workload, 45.2 mW of it the SRAMs' estimate | 55.6 mW at TT; two abutted instances 111.5 mW | recorded |
| shared edge of two instances | meet timing, no electrical violation | flat: +521.8 ps setup at SS, +55.2 ps hold at FF, no slew, capacitance or fanout violation | flat: +646.9 ps setup at SS, +57.6 ps hold at FF, no slew, capacitance or fanout violation | the same figures | met flat |
| array check | SIGNOFF PASS | `rau_pair_1ghz`: `SIGNOFF OPEN` on the parasitics tool row alone (28 passed); setup +141.6 ps, hold +26.6 ps, 130.6 mW | `rau_pair_eco`: `SIGNOFF OPEN` on the parasitics tool row alone; setup +234.4 ps, hold +26.5 ps, 111.6 mW | `rau_pair`: `SIGNOFF OPEN` on the parasitics tool row alone; 111.5 mW | open (tool) |

## Open items

The SRAM figures rest on typical-only views and are estimates. RTL freeze
and the frozen outline are in the specification (section RTL freeze).

The three array checks stay open on one row each of `tb/pending`:

| Row | Cause | Stand-in |
|---|---|---|
| `rau_pair:parasitics`, `rau_pair_eco:parasitics`, `rau_pair_1ghz:parasitics` | tool: the 272 shared-edge nets (`middle_data[0..255]`, `middle_side[0..15]`, as the report names them) join by abutment and carry no wire at the pair level, so extraction gives them no parasitics (seen in each pair's own report, in release 1.3's whole run at commit 3d86c39 too) | `make pair-flat-timing` (and its runs on the ECO macros in `make eco-checks` and on the grade's macros in `make grade-checks`), which reads their wire from the macro's own extraction and fails if the shared edge misses |

The row was tried again in release 1.3's whole run with sign-off command
1.6d, on all three pairs: still 272 of 2,668 loaded nets without parasitics
at SS, TT and FF. In that run the three pairs passed every other check,
among them power and drop with each macro counted at its own run's power,
the levels check on that run's report, DRC, LVS, the pair's bench and
mutants, and the four planted faults. The flat timing of the pair on the
same layouts: +646.9 ps setup at SS and +57.6 ps hold at FF on the shared
edge of `rau` and of `rau_eco`, +521.8 ps and +55.2 ps on that of
`rau_1ghz`, with no slew, capacitance or fanout violation.

Mutants that survive the release 1.1 testbench in some draw
(`runs/release_1_1.rst`): an extra SRAM read that only the SRAM pins show,
the egress grant order between banks, which the interface leaves free, and
the add-store counter past bit 25, which needs more cycles than the bench's
budget. The manual now states the two other outcomes (a skip restarts the
backlog count, the flag store's exit cycle), and the ECO's bench checks them.
On the ECO's bench, draw 9 catches every mutant. Draw 8 left the skip of a
held set undone in one bank; the bench of commit 062a527 adds a rate check
in every bank that catches it. Draw 8 still leaves a clock gate enable held
open (power only), the add-store counter's bit 25 and the grant order. Every
draw passes its bars.

Release 1.3 is made at commit 3d86c39 (whole run and release runs, above).
The whole run's `lock` check compared nothing in four of its six runs; every
release run compared it. The first release run of `rau_pair` was ended by
the kernel's out-of-memory killer when five release runs were under way, and
was run again alone (`runs/release_1_3.rst`). The pair benches on the patched RTL (`rau_pair_eco`,
`rau_pair_1ghz`) leave mutant 22 (`stage_sum[2]` in the all-ones term of the
rounding carry) alive, above their bar; the bench is locked.

Also open: compare points of the RTL check that stay on random cycles
(`runs/equiv_points.rst`), hold at FF with 1.7 ps of margin on `rau_eco`
(1.8 ps on `rau`), and DRC read on a sample of the windows in each run.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (the
synthesis, layout, simulation and equivalence tools, with their versions and
the step each runs), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off. The test command is:

    bash .ci/run

It runs the sign-off of the lock, design files, testbench, mutants and
coverage, the same sign-off of the patched copy of the exception-status ECO
(lock, design files and its testbench) with the early sign-off of its
constraints and its bench at three and four banks (and that bench failing on
the frozen RTL), synthesis of the 1 GHz grade with the early sign-off of its
constraints, synthesis, equivalence of the synthesized netlist, the
layout through global placement and repair, equivalence of the placed
netlist, the early sign-off of both levels, the floorplan check with its
negative run, the layout target check, the scan shift simulation of all 16
chains with its negative run, and the latency, rate and four-state tests, and
ends with a count of passed and failed steps. On a clean clone of commit
76a8260, with an emptied environment and the system's path alone, it passed
17 of 17 steps in 19 minutes 12 seconds on 15 cores, beside one sign-off run.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of `rau` to GDS, the hand-off views, early sign-off |
| `make views` | hand-off views of `rau` in `build/rau/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order (doc/integration.rst) |
| `make signoff` | every layout from the sources to GDS, the ECO, the grade and the three pairs included, then the frozen, ECO and grade lines side by side: the sign-off command on each level with `--record` and the project's own checks (the three lines took 220 minutes on 15 cores, peaking at 43.1 GB, in release 1.3's whole run at commit 3d86c39) |
| `make release` | the sign-off command with the release bars on every level (`make release-rau`, `release-pair`, `release-eco`, `release-pair-eco`, `release-grade`, `release-pair-grade` one at a time) |
| `make eco-layout` | the exception-status ECO on release 1.1's routed database, stage by stage (`build/eco/phys`) |
| `make eco-checks` | the own checks of the release on the ECO layout, its views and its pair, the overflow proof and the bench at three and four banks |
| `make grade-final grade-views` | the 1 GHz speed grade from the patched RTL to GDS and its hand-off views (`build/rau_1ghz`), stage by stage with the hold repair on the routed database |
| `make grade-checks` | the own checks on the grade, its views and its pair, with its pins against release 1.1's and its routed netlist against the patched RTL |
| `make grade-study` | the worst paths at SS under the grade's constraints, of the delivered 850 MHz layout and of the grade |
| `make model` | protocol and pipeline models, outside CI |
| `make help` | every other target |

Stages are redone when the content of their inputs changes. `build/` holds
every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `rau` and the test top `rau_pair` |
| `tb/` | self-checking testbenches of both levels and the simulation models of the SRAMs and the clock gate |
| `tests/` | latency, rate, four-state and scan tests, unit tests, the pair's faults, and test inputs generated by `model/gen_cases.py` in `tests/cases/` |
| `model/`, `murphi/` | bit-exact reference model, and the protocol and pipeline models |
| `constraints/` | SDC of the `func` and `shift` modes for both levels, and of the timing views |
| `flow/`, `flow_pair/` | floorplan, power grid, pins, scan, placement, clock tree, repair, routing and finishing scripts of each level (release 1.1's final DEF and release 1.2's ECO final DEF rebuild from them byte for byte, `make signoff-frozen`) |
| `eco/`, `flow_eco/` | the exception-status patch of the RTL and testbench, and the ECO stages, views and checks of release 1.2 |
| `flow_1ghz/` | the 1 GHz speed grade: its settings over the release's flow, the hold repair on the routed database, and its make rules |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build helpers |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
