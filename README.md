# Brivet-RAU

Brivet-RAU is the remote-store atomic accumulator of one tile of a 256-tile
graph processor. It takes FP32 add-stores from the tile router on a 96-bit
credit link, combines updates to the same address in pending-sum banks (256
lines of four words each, in SRAM), and sends the combined add-stores to home
memory on a 192-bit credit link. A flag store leaves only after every older
sum. The block also carries the compute tiles' 272-bit broadcast bus from its
west edge to its east edge with a latency of two cycles. It is hardened as an
ASAP7 macro of 216.000 x 153.900 um with five banks at 850 MHz, placed once in
every tile and abutted to its neighbours.

![Routed layout of rau](doc/images/rau_routed.png)

The picture shows the routed `rau` macro, with five bank columns of a data SRAM
over its tag SRAM against the north edge, the through-bus register columns and
pins on the west and east edges, and the router pins on the south edge. The
four-bank derivative's routed layout, with each data SRAM beside its tag SRAM,
is in `runs/images/rau_4bank_routed.png`.

## Delivered macros

| Macro | Release | Commit | Banks, clock | Outline (um) | Built by | Layout and views |
|---|---|---|---|---|---|---|
| `rau` | 1.1 | 18dac72 (release 1.0: 4541f3c) | five, 850 MHz | 216.000 x 153.900 | `make`, `make views` | `build/rau/final`, `build/rau/views` |
| `rau_eco` | 1.2 | e8e6063, rebuilt byte for byte at release 1.3's commit 3d86c39 | five, 850 MHz | 216.000 x 153.900 | `make eco-final eco-views` | `build/eco/final`, `build/eco/views` |
| `rau_1ghz` | 1.3 | 3d86c39 | five, 1 GHz | 216.000 x 153.900 | `make grade-final grade-views` | `build/rau_1ghz/final`, `build/rau_1ghz/views` |
| `rau_4bank` | 1.4, not signed off | a079947 | four, 850 MHz | 190.080 x 136.890 | `make deriv-final deriv-views` | `build/rau_4bank/final`, `build/rau_4bank/views` |

`rau` is the frozen macro of release 1.1, with the layout of release 1.0.
`rau_eco` adds status register 5 (arithmetic exceptions) to it as a functional
ECO on its routed database, and `rau_1ghz` is that function laid out again for
a 1,000 ps clock (specification, section 1 GHz speed grade). Both keep release
1.1's outline, pins and pin order. `rau_4bank` has the function of `rau_eco`
at four banks in an outline of its own (specification, section Four-bank
derivative). It is not signed off: its sign-off ends OPEN on two bench runs
that a fault of the release 1.2 function fails (see Open items). Each
macro has an array check of two abutted instances (`rau_pair`, `rau_pair_eco`,
`rau_pair_1ghz`, `rau_pair_4bank`). The integration notes
(`doc/integration.rst`) are the integrator's reference. The history of each
release is in the release notes (`doc/release_notes.rst`) and in `runs/`.

## Targets and results

Figures of `rau`, `rau_eco` and `rau_1ghz` come from release 1.3's whole run
of commit 3d86c39 (run record Release 1.3, `runs/release_1_3.rst`), in which
all three ended SIGNOFF PASS, as they did in the release runs on the same
layouts. Figures of `rau_4bank` come from release 1.4's whole run of commit
a079947 (run record Four-bank derivative, `runs/four_bank.rst`), which ended
`SIGNOFF OPEN rau_4bank (not signed off): 24 passed; open: bench, coverage,
mutants, gatesim`. The status column covers the three signed-off macros.

| Target | Specification | `rau` | `rau_eco` | `rau_1ghz` | `rau_4bank` | Status |
|---|---|---|---|---|---|---|
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | 216.000 x 153.900 um, ratio 1.404, 53.95% entering placement | 216.000 x 153.900 um, 53.95%, release 1.1's pins | 216.000 x 153.900 um, 53.83%, release 1.1's pins | 190.080 x 136.890 um, ratio 1.389, 54.85% entering placement | met |
| placed cells | about 52,000 | 57,466 final, 52,962 after placement repair | 57,682 | 57,760 | 43,702 final, 40,388 after placement repair | met |
| SRAMs | eight planned (four banks) | ten, five banks (run record Bank count) | ten | ten | eight, four banks | as accepted |
| setup at SS | no negative slack at the level's period | +55.3 ps at 1,176 ps, TNS 0 | +52.5 ps at 1,176 ps | +21.7 ps at 1,000 ps | +50.6 ps at 1,176 ps | met |
| hold at SS, TT and FF | no negative slack | +23.0, +10.4, +1.8 ps | +23.2, +10.4, +1.7 ps | +23.0, +14.7, +7.2 ps | +23.7, +14.8, +7.2 ps | met |
| clock tree, insertion / skew | at most 350 / 80 ps, SRAM pins included | SS 270.8 / 73.6, TT 207.1 / 56.8, FF 172.0 / 49.4 ps | SS 270.9 / 73.6, TT 207.2 / 56.7, FF 172.0 / 49.4 ps | SS 267.3 / 63.3, TT 195.6 / 46.2, FF 158.0 / 38.7 ps | SS 260.9 / 67.7, TT 188.4 / 44.7, FF 148.7 / 32.4 ps | met |
| clock slew at TT | at most 60 ps | 24.6 ps | 24.6 ps | 26.4 ps | 34.7 ps | met |
| static IR drop | 1.5% in the macro | 0.82% (5.7 mV) | 0.82% (5.7 mV) | 0.82% (5.8 mV), SRAM power scaled to 1 GHz | 0.49% (3.5 mV) | met |
| DRC, LVS, routing | kit deck, no open or short | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass, DRC on 56 of 280 windows | met |
| spread-address throughput | 1,000 add-stores per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | met |
| single-address throughput | 500 per 1,000 cycles | 500 | 500 | 500 | 500 | met |
| lone add-store latency | SRAM write within 8 cycles | 8th edge with five banks (latency test, sweeps active) | unchanged logic | unchanged logic | 7th edge (`make deriv-latency`) | met |
| SLVT share | at most 28% of cells | 0% | 0% | 8.27% (4,777 of 57,760) | 0% | met |
| Liberty views | within 10 ps of flat timing | port arcs within 1.5 ps, shared edge within 0.6 ps | port arcs within 1.5 ps, shared edge within 0.6 ps | port arcs within 1.0 ps, shared edge within 0.7 ps | port arcs within 0.5 ps, shared edge within 0.5 ps | met |
| mutants, coverage | 85% / 70%, 90% lines and branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 20/20, 100% lines, 99.5% branches | not judged on its own bench (two runs fail); the pair's bench 30/30, 20/20, 100% lines and branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | pass, 921 of 42,261 RTL compare points on random cycles | pass, 1,185 of 42,297 on random cycles, routed netlist equal to the patched RTL | pass, 920 of 42,297 on random cycles, routed netlist equal to the patched RTL | pass, every compare point proved, routed netlist equal to the patched RTL (`make deriv-equiv`) | met |
| power at TT on the workload | none | 55.6 mW | 55.6 mW, 45.2 mW of it the SRAMs' estimate | 65.1 mW at 1 GHz, 53.0 mW of it the SRAMs' estimate | 44.7 mW | recorded |
| shared edge of two instances, flat | meet timing, no electrical violation | setup +646.9 ps at SS, hold +57.6 ps at FF | setup +646.9 ps at SS, hold +57.6 ps at FF | setup +521.8 ps at SS, hold +55.2 ps at FF | setup +731.9 ps at SS, hold +53.3 ps at FF | met flat |
| array check (setup at SS, hold at FF, power) | SIGNOFF PASS | `rau_pair` OPEN on parasitics (27 passed), +234.4 ps, +26.5 ps, 111.5 mW | `rau_pair_eco` OPEN on parasitics (28 passed), +234.4 ps, +26.5 ps, 111.6 mW | `rau_pair_1ghz` OPEN on parasitics (28 passed), +141.6 ps, +26.6 ps, 130.6 mW | `rau_pair_4bank` OPEN on parasitics and levels (27 passed), +195.8 ps, +30.3 ps, 89.7 mW | open (tool) |

## Open items

`rau_4bank` is not signed off, and the array checks stay open, on these rows
of the pending list (`tb/pending`), which the release bars count as a
failure:

| Row | Cause | Stand-in |
|---|---|---|
| `rau_4bank:bench` (runs `test=window`, seeds 4 and 10), `rau_4bank:gatesim` (the same runs), `rau_4bank:coverage`, `rau_4bank:mutants` | the release 1.2 function drops an idle flush that falls due while a flush pass still runs (below); coverage and mutants need every run to pass | none: the runs stay in the bench as listed misses; the pair's bench judges mutants and coverage of the same RTL |
| `test-idle-flush` | the same fault, shown at five and four banks against the interface manual's bound | none |
| `rau_pair:parasitics`, `rau_pair_eco:parasitics`, `rau_pair_1ghz:parasitics`, `rau_pair_4bank:parasitics` | the 272 shared-edge nets join by abutment and carry no wire at the pair level, so extraction gives them no parasitics (a 'tool:' row) | `make pair-flat-timing`, which reads their wire from each macro's own extraction and fails if the shared edge misses |

The levels check of `rau_pair_4bank` is open as well, since it reads the
derivative's open run.

Other weaknesses carried from release to release:

- The release 1.2 function drops an idle flush that falls due while the previous flush pass still runs, so lines first updated behind that pass stay pending until aging, past the interface manual's bound. The derivative's bench shows it in both window runs at four banks (listed in `tb/pending`); `make test-idle-flush` shows the same at five banks, which the bench runs of the five-bank macros do not reach (design review DR-63).
- SRAM figures rest on typical-only views and are estimates, and DRC and LVS see the SRAMs as black boxes.
- The DRC deck reads a sample of the windows in each run (71 of 352 on each five-bank macro, 56 of 280 on `rau_4bank`).
- Hold at FF has 1.7 ps of margin on `rau_eco` and 1.8 ps on `rau`.
- Some compare points of the RTL check rest on random cycles (run record Compare points of the RTL check left to random cycles).
- The locked pair bench on the patched RTL (`rau_pair_eco`, `rau_pair_1ghz`) leaves mutant 22 (`stage_sum[2]` in the all-ones term of the rounding carry) alive, above its bar. The derivative's own pair bench catches that term, planted as a fault of `rau_pair_4bank`. It leaves out the window program, which fails on the dropped idle flush as the derivative's window runs do.
- Some draws of the mutant check leave survivors: an extra SRAM read that only the SRAM pins show, the egress grant order between banks (left free by the interface), the add-store counter past bit 25 (beyond the bench's cycle budget) and, on the ECO's bench, a clock gate enable held open (power only). Every draw passes its bars (run records Release 1.1 and ECO exceptions).

## Building and testing

The project needs the installed tools listed in the tool notes
(`tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off. The landing checks run with:

    bash .ci/run

It makes the patched copy and the derivative's sources once, and then runs
four chains of steps side by side, each on its own cores: the layout of `rau`
through global placement with synthesis, equivalence after synthesis and
placement, early sign-off, floorplan, target and scan shift checks; the
derivative's early sign-off on its placed design, its floorplan check, its
latency test and the grade's early sign-off; the sign-off of the lock, design
files and testbench of `rau` (with mutants and coverage), the latency, rate
and four-state tests, the ECO's bench at three and four banks and its early
sign-off; and the benches of the ECO's patched copy, the derivative and its
pair. Each check with a negative run has it, each step keeps its log in
`build/ci/`, and the script ends with a count of passed and failed steps.
A trial on a clean clone of commit ef38e32 with an emptied environment and
the system's path alone passed 26 of 26 steps in 8 minutes 26 seconds on 15
cores, beside a sign-off run.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of `rau` to GDS, the hand-off views, early sign-off |
| `make views` | hand-off views of `rau` in `build/rau/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order |
| `make signoff` | every layout from the sources to GDS, then the frozen, ECO and grade lines side by side and the derivative's line when one of them ends, each running the sign-off command with `--record` and the project's own checks on its levels (the three lines took 220 minutes on 15 cores, peak 43.1 GB, in release 1.3's whole run; with the derivative's line it has not been run whole) |
| `make signoff-frozen` | checks that release 1.1's, release 1.2's and release 1.3's grade final DEFs are rebuilt byte for byte |
| `make release` | the sign-off command with the release bars on every level (`make release-rau`, `release-pair`, `release-eco`, `release-pair-eco`, `release-grade`, `release-pair-grade`, `release-deriv`, `release-pair-deriv` one at a time) |
| `make eco-layout` | the exception-status ECO on release 1.1's routed database, stage by stage (`build/eco/phys`) |
| `make eco-checks` | the own checks on the ECO layout, its views and its pair, the overflow proof and the bench at three and four banks |
| `make grade-final grade-views` | the 1 GHz speed grade from the patched RTL to GDS and its hand-off views (`build/rau_1ghz`), with the hold repair on the routed database |
| `make grade-checks` | the own checks on the grade, its views and its pair, with its pins against release 1.1's and its routed netlist against the patched RTL |
| `make grade-study` | the worst paths at SS under the grade's constraints, of the delivered 850 MHz layout and of the grade |
| `make deriv-final deriv-views` | the four-bank derivative from the patched RTL to GDS and its hand-off views (`build/rau_4bank`), with the hold repair on the routed database |
| `make deriv-checks` | the own checks on the derivative, its views and its pair |
| `make signoff-derivative` | the derivative's release run: the lock compared first, the three frozen digests, the derivative's layouts, its own checks beside the sign-off of `rau_4bank` and then `rau_pair_4bank`, with `--record` (`make release-deriv release-pair-deriv` afterwards) |
| `make model` | protocol and pipeline models, outside CI |
| `make help` | every other target |

Stages are redone when the content of their inputs changes. `build/` holds
every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `rau` and the test top `rau_pair` |
| `tb/` | self-checking testbenches of both levels, the simulation models of the SRAMs and the clock gate, and the pending list |
| `tests/` | latency, rate, four-state and scan tests, unit tests, the pair's faults, and test inputs generated by `model/gen_cases.py` in `tests/cases/` |
| `model/`, `murphi/` | bit-exact reference model, and the protocol and pipeline models |
| `constraints/` | SDC of the `func` and `shift` modes for both levels, and of the timing views |
| `flow/`, `flow_pair/` | floorplan, power grid, pins, scan, placement, clock tree, repair, routing and finishing scripts of each level |
| `eco/`, `flow_eco/` | the exception-status patch of the RTL and testbench, and the ECO stages, views and checks of release 1.2 |
| `flow_1ghz/` | the 1 GHz speed grade: its settings over the release's flow, the hold repair on the routed database, and its make rules |
| `rtl_4bank/`, `tb_4bank/`, `flow_4bank/` | the four-bank derivative: its top, its benches, and its settings and make rules |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build scripts |
| `signoff/` | sign-off configurations and the locked limits of every level |
| `designs/` | design descriptions of every level |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
