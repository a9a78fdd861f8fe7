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

Release 1.6 mends four ways in which the function of release 1.5 left
combined sums pending for good under legal input: a window written again
within its period stopped aging, and add-stores held behind a flag store,
behind same-address add-stores or waiting for eviction room were written
behind the idle flush pass (design review DR-83 to DR-87; specification,
section Idle flush ECO). It also measures the specification's clock slew limit
at every pin of the clock tree at SS, TT and FF (DR-88), and both ECO macros
gain a clock slew stage that brings their trees within that limit. Chip
integration takes three macros:

| Level | Cell | Commit | Replaces | Banks, clock | Outline (um) | Built by | Layout and views |
|---|---|---|---|---|---|---|---|
| `rau_eco2` | `rau` | 3c669da | `rau_eco` of release 1.2, as a functional ECO on its routed database | five, 850 MHz | 216.000 x 153.900 | `make eco2-final eco2-views` | `build/rau_eco2/final`, `build/rau_eco2/views` |
| `rau_1ghz_eco` | `rau` | 3c669da | `rau_1ghz` of release 1.3, as a functional ECO on its routed database | five, 1 GHz | 216.000 x 153.900 | `make 1ghz-eco-final 1ghz-eco-views` | `build/rau_1ghz_eco/final`, `build/rau_1ghz_eco/views` |
| `rau_4bank` | `rau_4bank` | 7e7edc3 | the derivative of release 1.4, laid out again | four, 850 MHz | 190.080 x 136.890 | `make deriv-final deriv-views` | `build/rau_4bank/final`, `build/rau_4bank/views` |

The ECO macros keep the ports, pins, pin order, outline and placement of the
layouts they replace, and the derivative keeps release 1.4's pins and pin
order, so floorplans take them unchanged (integration notes, section
Delivered macros). Every earlier macro can leave sums pending: `rau` of
release 1.1 (commit 18dac72), `rau_eco` of release 1.2 (e8e6063), `rau_1ghz`
of release 1.3 (3d86c39), `rau_4bank` of release 1.4 (a079947) and the three
macros of release 1.5 (3c94e9a). `make` still builds the first three, and
`make signoff-frozen` checks that they come out byte for byte, since the ECOs
start from them. Their sign-off targets remain (`make signoff-superseded`,
`make release-superseded`), but `make signoff` does not run the sign-off
command on them again. Each macro has an array check of two abutted
instances (`rau_pair_eco2`, `rau_pair_1ghz_eco`, `rau_pair_4bank`). The
integration notes (`doc/integration.rst`) are the integrator's reference, and
the history of each release is in the release notes (`doc/release_notes.rst`)
and in `runs/`.

## Targets and results

The figures of `rau_4bank` come from the whole run of release 1.6: `make
signoff` on a clean clone of commit 7e7edc3 with an empty `build/`, with
`--record` (run record Pending sums, `runs/pending_sums.rst`); its array check
ran afterwards in the same clone at commit 2500c56 with `--record`, on the
same layouts. The
two ECO macros were laid out again from the whole run's ECO databases with
their clock slew stage (`make eco2-layout`, `make 1ghz-eco-layout`) in the
working checkout at commit 3c669da, which also ran their own checks (`make
eco2-checks`, `make 1ghz-eco-checks`, all passed) and their sign-off with
`--record` (`make signoff-eco2`, `make signoff-1ghz-eco`, 5 jobs each),
then their array checks with `--record`;
`rau_eco2` is compared against its ECO-built synthesized netlist
(specification, section Idle flush ECO). The whole run's clone, moved to
commit d4f2c87, rebuilt both layouts from its own ECO databases with the same
final DEF digests.

| Target | Specification | `rau_eco2` | `rau_1ghz_eco` | `rau_4bank` | Status |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed (3c669da) | PASS, 29 passed (3c669da) | PASS, 28 passed | met |
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | release 1.2's, kept (frozen check) | release 1.3's, kept | 190.080 x 136.890 um, 54.85% at its freeze | met |
| setup at SS | no negative slack at the level's period | +48.1 ps at 1,176 ps | +21.7 ps at 1,000 ps | +48.2 ps at 1,176 ps | met |
| hold at SS, TT and FF | no negative slack; 5 ps at FF planned | +22.0, +14.2, +5.8 ps | +24.5, +14.3, +5.6 ps | +24.5, +14.1, +2.5 ps | met; the derivative's FF hold is under the planned 5 ps |
| clock tree, insertion / skew | at most 350 / 80 ps, SRAM pins included | SS 279.9 / 74.5, TT 211.0 / 57.9, FF 173.1 / 49.9 ps | SS 279.5 / 74.8, TT 205.7 / 53.5, FF 165.0 / 42.3 ps | SS 250.2 / 63.5, TT 181.6 / 44.0, FF 144.4 / 34.1 ps | met |
| clock slew at SS, TT and FF | at most 60 ps | 54.6, 46.3, 43.4 ps (28.7 ps at TT at the sinks, sign-off) | 58.8, 45.9, 42.6 ps (26.4 ps at TT at the sinks) | 54.6, 46.9, 45.9 ps | met |
| static IR drop | 1.5% in the macro | 0.82% (5.7 mV) | 0.82% (5.7 mV) | 0.49% (3.5 mV) | met |
| DRC, LVS, routing | kit deck, no open or short | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass, DRC on 56 of 280 windows | met |
| spread / single-address throughput | 1,000 / 500 add-stores per 1,000 cycles | 1,000 / 500 | 1,000 / 500 | 1,000 / 500 | met |
| lone add-store latency | SRAM write within 8 cycles | unchanged logic (8th edge, five banks) | unchanged logic | 7th edge | met |
| longest pending time, idle flush bound | 2 W + 16,384 + 64 cycles; C + 256 + N + 64 from the first quiet cycle | bench programs `pending_sums` and `idle_restart` in the window and idle runs | same | same | met |
| SLVT share | at most 28% of cells | 0% | 8.21% (4,791 of 58,370) | 0% | met |
| Liberty views | within 10 ps of flat timing | port arcs within 1.5 ps, shared edge within 0.6 ps | port arcs within 1.0 ps, shared edge within 0.7 ps | port arcs within 0.5 ps, shared edge within 0.6 ps | met |
| mutants, coverage | 85% / 70%, 90% lines and branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 18/20, 100% lines, 99.5% branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | pass against the ECO-built synthesized netlist (every compare point proved), 915 of 42,420 RTL compare points on random cycles (911 of them bank queue data registers), routed netlist equal to the RTL with all patches | pass, 904 of 42,420 compare points on random cycles (bank queue data registers), routed netlist equal to the RTL with all patches | pass, every compare point proved | met |
| ECO size | goals from the patches | 749 cells added, 129 removed, 5 resized, 0 moved, 1,704 nets | 749 cells added, 139 removed, 1 resized, 0 moved, 1,806 nets | laid out again | met |
| power at TT on the workload | none | 55.8 mW | 65.3 mW at 1 GHz | 44.7 mW | recorded |
| shared edge of two instances, flat | meet timing, no electrical violation | setup +643.3 ps at SS, hold +53.7 ps at FF | setup +521.8 ps at SS, hold +55.2 ps at FF | setup +731.8 ps at SS, hold +52.8 ps at FF | met flat |
| array check | SIGNOFF PASS | OPEN on parasitics (tool) alone: 28 passed, levels and 4 of 4 planted faults passed; +129.4 ps SS, +24.0 ps FF, 111.8 mW, 0.12% (3c669da layout) | OPEN on parasitics (tool) alone: 28 passed, levels and 4 of 4 planted faults passed; +73.9 ps SS, +26.8 ps FF, 131.0 mW, 0.14% (3c669da layout) | OPEN on parasitics (tool) alone: 28 passed, levels and 5 of 5 planted faults passed, recorded; +225.9 ps SS, +27.4 ps FF, 89.7 mW, 0.14% (2500c56, whole run's layouts) | open |

## Open items

- The derivative's hold at FF is +2.5 ps in sign-off, under the 5 ps planned at FF (its flow's hold stage reads 8.3 ps).
- Mutant 22, the adder's rounding-carry term, survives the five-bank pair benches (`rau_pair_eco2`, `rau_pair_1ghz_eco`), which the locked pair bench has no program for (the derivative's pair bench catches it). `flush_again` stuck at 0 in one bank of the east instance, which survived the earlier pair runs, is caught in both five-bank pairs' runs on the new layouts by the idle run with `+restart +quiet`.
- The array checks are open on the parasitics 'tool:' rows of `tb/pending`: the 272 shared-edge nets join by abutment and carry no wire at the pair level, so extraction gives them no parasitics. `make pair-flat-timing`, which reads their wire from each macro's own extraction and fails if the shared edge misses, stands in.
- `make release` (the release bars) ran on `rau_eco2` and `rau_1ghz_eco` alone, on their layouts before the clock slew stage, in the whole run's clone at ec8d7d8: SIGNOFF PASS, 30 passed on each (their recorded figures compared). On `rau_eco2`'s layout with the clock slew stage it ran in the working checkout after that layout's recorded sign-off: SIGNOFF PASS, 30 passed (record 17 of 17). It has not run on `rau_1ghz_eco`'s new layout, nor on `rau_4bank`. The pairs cannot pass it while their parasitics tool rows stand.
- The bench cannot see the first quiet cycle of an idle period, so the idle flush cases allow 128 cycles for the block to become quiet after the later of the last flit, a flag store's departure and the credits' return; a count that started up to about 128 cycles late would pass them. The bound's condition on flits that follow the idle period (interface manual, section Idle flush; design review DR-68) is not run in the bench.
- The bench programs run inside the window and idle runs of each level (`+rewrite`, `+restart`, `+quiet`), not as runs of their own, because the sign-off command takes at most 12 runs and every level has 12.
- `rau_eco2`'s bank queue data registers keep their routed cones where the ECO's SAT sweep gave up on the resynthesized line divider, so its sign-off compares the routed netlist with an ECO-built synthesized netlist (release 1.2's, with the patches' cone edits; `make eco2-reference`) rather than the resynthesized one, against which 2.5 hours of SAT decided nothing. The sign-off's RTL check rests 915 (`rau_eco2`) and 904 (`rau_1ghz_eco`) compare points on random cycles (most of them bank queue data registers), and `make eco2-checks` and `1ghz-eco-checks` prove the routed netlists equal to the RTL.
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
latency and four-state tests, the grade's early sign-off, and the idle flush
and pending-sums tests with their negative runs; the sign-off of the lock, design files and
testbench of `rau` (with mutants and coverage), the latency, rate and
four-state tests, the ECO's bench at three and four banks and the early
sign-off of the three ECO levels; and the benches of the ECO levels, the
derivative and its pair, and the planted faults of the idle-flush and
pending-sums patches. Each
check with a negative run has it, each step keeps its log in `build/ci/`, and
the script ends with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of release 1.1's `rau` to GDS, the hand-off views, early sign-off |
| `make signoff` | checks the lock, builds every layout, checks the three release layouts that the ECOs start from against their digests, then runs the lines of `rau_4bank`, `rau_eco2` and `rau_1ghz_eco` side by side, each with its own checks (clock tree check last) and the sign-off command on the macro and then its pair with `--record`, printing each line's start and end; a line goes on past a failed step and fails at its end |
| `make release` | the sign-off command with the release bars on the six levels of release 1.6 |
| `make signoff-frozen` | checks that release 1.1's, release 1.2's and release 1.3's final DEFs are rebuilt byte for byte |
| `make eco2-final eco2-views`, `make 1ghz-eco-final 1ghz-eco-views` | the idle-flush and pending-sums patches as an ECO on release 1.2's and release 1.3's routed macros, with the clock slew and hold repair stages, to GDS and views |
| `make eco2-checks`, `make 1ghz-eco-checks` | the own checks of each ECO level: floorplan, clock tree, views, pins and pin order, flat pair timing, targets, scan shift, equivalence with the RTL |
| `make deriv-final deriv-views`, `make deriv-checks` | the four-bank derivative from the RTL with all patches to GDS, with its clock slew and hold stages, its views and its own checks, pins against release 1.4's included |
| `make test-idle-flush`, `test-idle-flush-negative`, `test-idle-flush-mutants` | the idle flush bound at five and four banks, its failure on the release 1.2 function, and the planted faults of the idle-flush patch |
| `make test-pending-sums`, `test-pending-sums-negative`, `test-pending-sums-mutants` | the four pending-sum cases at five, four and three banks, their failure on the release 1.5 function, and the planted faults of the pending-sums patch |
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
| `eco/`, `flow_eco/`, `flow_eco2/` | the exception-status, idle-flush and pending-sums patches of the RTL and testbench, the ECO stages, views and checks of release 1.2, and the ECO levels of the delivered macros |
| `flow_1ghz/` | the 1 GHz speed grade: its settings over the release's flow, the hold repair on the routed database, and its make rules |
| `rtl_4bank/`, `tb_4bank/`, `flow_4bank/` | the four-bank derivative: its top, its benches, and its settings and make rules |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build scripts |
| `signoff/` | sign-off configurations and the locked limits of every level |
| `designs/` | design descriptions of every level |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
