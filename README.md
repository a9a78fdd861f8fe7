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

Release 1.7 mends a flag store latency fault of release 1.6: an idle period
that fell due over a block with no dirty line, such as right after a flag
store, started a flush pass that swept nothing, and a flag store that met the
pass waited for it, up to 518 cycles after its flit instead of 265. An idle
period now starts a pass only while a bank holds a dirty line (design review
DR-89; specification, section Idle flush ECO). Release 1.6 mended four ways
in which sums could stay pending (DR-83 to DR-87) and measures the
specification's clock slew limit at every pin of the clock tree at SS, TT and
FF (DR-88). Chip integration takes three macros:

| Level | Cell | Commit | Replaces | Banks, clock | Outline (um) | Built by | Layout and views |
|---|---|---|---|---|---|---|---|
| `rau_eco2` | `rau` | b6b50d8 | `rau_eco` of release 1.2, as a functional ECO on its routed database | five, 850 MHz | 216.000 x 153.900 | `make eco2-final eco2-views` | `build/rau_eco2/final`, `build/rau_eco2/views` |
| `rau_1ghz_eco` | `rau` | b6b50d8 | `rau_1ghz` of release 1.3, as a functional ECO on its routed database | five, 1 GHz | 216.000 x 153.900 | `make 1ghz-eco-final 1ghz-eco-views` | `build/rau_1ghz_eco/final`, `build/rau_1ghz_eco/views` |
| `rau_4bank` | `rau_4bank` | b6b50d8 | the derivative of release 1.4, laid out again | four, 850 MHz | 190.080 x 136.890 | `make deriv-final deriv-views` | `build/rau_4bank/final`, `build/rau_4bank/views` |

The ECO macros keep the ports, pins, pin order, outline and placement of the
layouts they replace, and the derivative keeps release 1.4's pins and pin
order, so floorplans take them unchanged (integration notes, section
Delivered macros). Every macro before release 1.6 can leave sums pending:
`rau` of release 1.1 (commit 18dac72), `rau_eco` of release 1.2 (e8e6063),
`rau_1ghz` of release 1.3 (3d86c39), `rau_4bank` of release 1.4 (a079947) and
the three macros of release 1.5 (3c94e9a). The macros of release 1.6
(3c669da, 7e7edc3) delay a flag store that meets an idle pass over a clean
block. `make` still builds the first three, and
`make signoff-frozen` checks that they come out byte for byte, since the ECOs
start from them. Their sign-off targets remain (`make signoff-superseded`,
`make release-superseded`), but `make signoff` does not run the sign-off
command on them again. Each macro has an array check of two abutted
instances (`rau_pair_eco2`, `rau_pair_1ghz_eco`, `rau_pair_4bank`). The
integration notes (`doc/integration.rst`) are the integrator's reference, and
the history of each release is in the release notes (`doc/release_notes.rst`)
and in `runs/`.

## Targets and results

The three macros were laid out again in the working checkout at commit
b6b50d8 (`make eco2-final eco2-views`, `make 1ghz-eco-final 1ghz-eco-views`,
`make deriv-final deriv-views`), which then ran their own checks (`make
eco2-checks`, `make 1ghz-eco-checks`, `make deriv-checks`, all passed) and
their sign-off with `--record`, 5 jobs each: `rau_4bank` at commit 534bdf3,
`rau_eco2` and `rau_1ghz_eco` at commit 534f085, after a first run of each
had failed on the goal of nets rerouted alone (run record Clean idle block,
`runs/clean_idle.rst`). `rau_eco2` is compared against its ECO-built
synthesized netlist (specification, section Idle flush ECO). The array
checks and the macros' release bars ran afterwards on the same layouts, in
the working checkout at commit 964809e.

| Target | Specification | `rau_eco2` | `rau_1ghz_eco` | `rau_4bank` | Status |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | met |
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | release 1.2's, kept (frozen check) | release 1.3's, kept | 190.080 x 136.890 um, 54.85% at its freeze | met |
| setup at SS | no negative slack at the level's period | +48.1 ps at 1,176 ps | +21.7 ps at 1,000 ps | +54.0 ps at 1,176 ps | met |
| hold at SS, TT and FF | no negative slack; 5 ps at FF planned | +23.9, +14.1, +5.8 ps | +24.6, +14.6, +5.7 ps | +28.7, +15.2, +5.6 ps | met |
| clock tree, insertion / skew | at most 350 / 80 ps, SRAM pins included | SS 280.2 / 74.5, TT 211.2 / 57.9, FF 173.2 / 49.9 ps | SS 279.3 / 74.6, TT 205.7 / 53.5, FF 165.0 / 42.3 ps | SS 263.4 / 66.6, TT 195.3 / 48.6, FF 157.7 / 38.9 ps | met |
| clock slew at SS, TT and FF | at most 60 ps | 54.6, 46.0, 43.1 ps (25.9 ps at TT at the sinks, sign-off) | 58.8, 46.1, 42.7 ps (26.4 ps at TT at the sinks) | 59.9, 53.1, 51.1 ps (35.7 ps at TT at the sinks) | met |
| static IR drop | 1.5% in the macro | 0.82% (5.7 mV) | 0.82% (5.7 mV) | 0.49% (3.5 mV) | met |
| DRC, LVS, routing | kit deck, no open or short | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass, DRC on 56 of 280 windows | met |
| spread / single-address throughput | 1,000 / 500 add-stores per 1,000 cycles | 1,000 / 500 | 1,000 / 500 | 1,000 / 500 | met |
| lone add-store latency | SRAM write within 8 cycles | unchanged logic (8th edge, five banks) | unchanged logic | 7th edge | met |
| flag store into an idle block with no dirty line | leaves in cycle 265 (interface manual, section Flag stores) | bench program `flag_idle` at five, four and three banks, and `+flag_idle` in the sign-off's flags run | same | same | met |
| longest pending time, idle flush bound | 2 W + 16,384 + 64 cycles; C + 256 + N + 64 from the first quiet cycle | bench programs `pending_sums` and `idle_restart` in the window and idle runs | same | same | met |
| SLVT share | at most 28% of cells | 0% | 8.16% (4,793 of 58,730) | 0% | met |
| Liberty views | within 10 ps of flat timing | port arcs within 1.5 ps, shared edge within 0.6 ps | port arcs within 1.0 ps, shared edge within 0.7 ps | port arcs within 0.5 ps, shared edge within 0.5 ps | met |
| mutants, coverage | 85% / 70%, 90% lines and branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 18/20, 100% lines, 99.5% branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | pass against the ECO-built synthesized netlist (every compare point proved), 913 of 42,420 RTL compare points on random cycles, routed netlist equal to the RTL with all patches | pass, 897 of 42,420 RTL compare points on random cycles, routed netlist equal to the RTL with all patches | pass, every compare point proved | met |
| ECO size | goals from the patches | 1,033 cells added, 145 removed, 5 resized, 0 moved, 3,065 nets | 1,117 cells added, 147 removed, 1 resized, 0 moved, 3,691 nets | laid out again | met |
| power at TT on the workload | none | 55.8 mW | 65.3 mW at 1 GHz | 44.7 mW | recorded |
| shared edge of two instances, flat | meet timing, no electrical violation | setup +643.4 ps at SS, hold +53.7 ps at FF | setup +521.8 ps at SS, hold +55.2 ps at FF | setup +722.8 ps at SS, hold +52.6 ps at FF | met flat |
| array check | SIGNOFF PASS | SIGNOFF OPEN: 28 passed (levels, timing, power, drop, DRC, LVS, bench, mutants, planted faults 4 of 4), parasitics open on its tool row | SIGNOFF OPEN: 28 passed (same, planted faults 4 of 4), parasitics open on its tool row | SIGNOFF OPEN: 28 passed (same, planted faults 5 of 5), parasitics open on its tool row | open (tool row) |

No delivered macro misses a target of the specification. The derivative's
clock slew, 59.9 ps at SS at the input of one leaf buffer, is 0.1 ps inside
the limit.

## Open items

- The array checks of the release 1.7 layouts end SIGNOFF OPEN, each with 28 checks passed and only the parasitics check failing, under its 'tool:' row (next item): `rau_pair_eco2` (setup +120.7 ps at SS, hold +24.0 ps at FF, 111.9 mW, planted faults 4 of 4), `rau_pair_1ghz_eco` (+85.4 ps, +26.8 ps, 131.0 mW, 4 of 4) and `rau_pair_4bank` (+247.0 ps, +28.8 ps, 89.7 mW, 5 of 5), with `--record` at commit 964809e (run record Clean idle block, section Array checks).
- The array checks are open on the parasitics 'tool:' rows of `tb/pending`: the 272 shared-edge nets join by abutment and carry no wire at the pair level, so extraction gives them no parasitics. `make pair-flat-timing`, which reads their wire from each macro's own extraction and fails if the shared edge misses, stands in, and passed on all three new layouts.
- Mutant 22, the adder's rounding-carry term, survives the five-bank pair benches (again in both five-bank pairs' runs of this release), which the locked pair bench has no program for (the derivative's pair bench catches it).
- Control mutant 97 of `rau_pair_4bank` (the east instance's idle fired flag stuck at 0, which lets an idle pass be followed by a second one over the cleaned block) survives the derivative's pair bench; the project's bench catches it at 5, 4 and 3 banks (`make test-clean-idle-mutants`), and the pair bench has no new case.
- The release bars passed on the three macros of release 1.7 (`rau_eco2` 30 passed, `rau_1ghz_eco` 30 passed, `rau_4bank` 29 passed, each figure equal to its recorded one). The pairs cannot pass them while their parasitics tool rows stand, and were not run.
- The ECO of the clean-idle patch copies 292 (`rau_eco2`) and 366 (`rau_1ghz_eco`) cells of AND trees over the banks' dirty flags and loads up to 1,244 dirty-flag nets, since the cone reuse reads a routed net only where its function is the same and the routed netlists group the same conjunction otherwise; the ECO is larger than the one term of the patch needs.
- The bench runs the two flag stores into a clean block from idle flush count 3; counts 1 and 2 are run only for a flag store behind add-stores.
- The bench cannot see the first quiet cycle of an idle period, so the idle flush cases allow 128 cycles for the block to become quiet after the later of the last flit, a flag store's departure and the credits' return; a count that started up to about 128 cycles late would pass them. The bound's condition on flits that follow the idle period (interface manual, section Idle flush; design review DR-68) is not run in the bench.
- The bench programs run inside the window, idle and flags runs of each level (`+rewrite`, `+restart`, `+quiet`, `+flag_idle`), not as runs of their own, because the sign-off command takes at most 12 runs and every level has 12.
- `rau_eco2`'s bank queue data registers keep their routed cones where the ECO's SAT sweep gave up on the resynthesized line divider, so its sign-off compares the routed netlist with an ECO-built synthesized netlist (release 1.2's, with the patches' cone edits; `make eco2-reference`) rather than the resynthesized one. The sign-off's RTL check rests 913 (`rau_eco2`) and 897 (`rau_1ghz_eco`) compare points on random cycles (most of them bank queue data registers), and `make eco2-checks` and `1ghz-eco-checks` prove the routed netlists equal to the RTL.
- SRAM figures rest on typical-only views and are estimates, and DRC and LVS see the SRAMs as black boxes. The DRC deck reads a sample of the windows in each run.

## Building and testing

The project needs the installed tools listed in the tool notes
(`tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off. The landing checks run with:

    bash .ci/run

It makes the patched copies and the derivative's sources once, and then runs
four chains of steps side by side, each on its own cores: the layout of `rau`
through global placement with synthesis, equivalence after synthesis and
placement, early sign-off, floorplan, target and scan shift checks; the
derivative's early sign-off on its placed design, its floorplan check, its
latency and four-state tests, the grade's early sign-off, and the idle flush,
pending-sums and clean-idle tests with their negative runs; the sign-off of
the lock, design files and testbench of `rau` (with mutants and coverage), the
latency, rate and four-state tests, the ECO's bench at three and four banks
and the early sign-off of the three ECO levels; and the benches of the ECO
levels, the derivative and its pair, and the planted faults of the idle-flush,
pending-sums and clean-idle patches. Each check with a negative run has it,
each step keeps its log in `build/ci/`, and the script ends with a count of
passed and failed steps.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of release 1.1's `rau` to GDS, the hand-off views, early sign-off |
| `make signoff` | checks the lock, builds every layout, checks the three release layouts that the ECOs start from against their digests, then runs the lines of `rau_4bank`, `rau_eco2` and `rau_1ghz_eco` side by side, each with its own checks (clock tree check last) and the sign-off command on the macro and then its pair with `--record`, printing each line's start and end; a line goes on past a failed step and fails at its end |
| `make release` | the sign-off command with the release bars on the six levels of release 1.6 |
| `make signoff-frozen` | checks that release 1.1's, release 1.2's and release 1.3's final DEFs are rebuilt byte for byte |
| `make eco2-final eco2-views`, `make 1ghz-eco-final 1ghz-eco-views` | the idle-flush, pending-sums and clean-idle patches as an ECO on release 1.2's and release 1.3's routed macros, with the clock slew and hold repair stages, to GDS and views |
| `make eco2-checks`, `make 1ghz-eco-checks` | the own checks of each ECO level: floorplan, clock tree, views, pins and pin order, flat pair timing, targets, scan shift, equivalence with the RTL |
| `make deriv-final deriv-views`, `make deriv-checks` | the four-bank derivative from the RTL with all patches to GDS, with its clock slew and hold stages, its views and its own checks, pins against release 1.4's included |
| `make test-idle-flush`, `test-idle-flush-negative`, `test-idle-flush-mutants` | the idle flush bound at five and four banks, its failure on the release 1.2 function, and the planted faults of the idle-flush patch |
| `make test-pending-sums`, `test-pending-sums-negative`, `test-pending-sums-mutants` | the four pending-sum cases at five, four and three banks, their failure on the release 1.5 function, and the planted faults of the pending-sums patch |
| `make test-clean-idle`, `test-clean-idle-negative`, `test-clean-idle-mutants` | flag stores into a clean idle block and behind add-stores at five, four and three banks, their failure on the release 1.6 function, and the planted faults of the clean-idle patch |
| `make model` | protocol and pipeline models, outside CI |
| `make signoff-superseded`, `make release-superseded` | the sign-off and release runs of the superseded levels of releases 1.1 to 1.3 |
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
| `eco/`, `flow_eco/`, `flow_eco2/` | the exception-status, idle-flush, pending-sums and clean-idle patches of the RTL and testbench, the ECO stages, views and checks of release 1.2, and the ECO levels of the delivered macros |
| `flow_1ghz/` | the 1 GHz speed grade: its settings over the release's flow, the hold repair on the routed database, and its make rules |
| `rtl_4bank/`, `tb_4bank/`, `flow_4bank/` | the four-bank derivative: its top, its benches, and its settings and make rules |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build scripts |
| `signoff/` | sign-off configurations and the locked limits of every level |
| `designs/` | design descriptions of every level |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
