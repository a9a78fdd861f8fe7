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

Release 1.5 corrects a fault of the function delivered since release 1.1: an
idle flush that fell due while the previous flush pass still ran was dropped,
so lines updated behind that pass waited past the interface manual's bound
(design review DR-63; specification, section Idle flush ECO). Chip
integration takes the three fixed macros:

| Level | Cell | Commit | Replaces | Banks, clock | Outline (um) | Built by | Layout and views |
|---|---|---|---|---|---|---|---|
| `rau_eco2` | `rau` | 3c94e9a | `rau_eco` of release 1.2, as a functional ECO on its routed database | five, 850 MHz | 216.000 x 153.900 | `make eco2-final eco2-views` | `build/rau_eco2/final`, `build/rau_eco2/views` |
| `rau_1ghz_eco` | `rau` | 3c94e9a | `rau_1ghz` of release 1.3, as a functional ECO on its routed database | five, 1 GHz | 216.000 x 153.900 | `make 1ghz-eco-final 1ghz-eco-views` | `build/rau_1ghz_eco/final`, `build/rau_1ghz_eco/views` |
| `rau_4bank` | `rau_4bank` | 3c94e9a | the derivative of release 1.4, laid out again | four, 850 MHz | 190.080 x 136.890 | `make deriv-final deriv-views` | `build/rau_4bank/final`, `build/rau_4bank/views` |

The ECO macros keep the ports, pins, pin order, outline and placement of the
layouts they replace, and the derivative keeps release 1.4's pins and pin
order, so floorplans take them unchanged (integration notes, section Idle
flush fix). Every earlier macro carries the fault: `rau` of release 1.1
(commit 18dac72), `rau_eco` of release 1.2 (e8e6063), `rau_1ghz` of release
1.3 (3d86c39) and `rau_4bank` of release 1.4 (a079947). `make` still builds
the first three, and `make signoff-frozen` checks that they come out byte for
byte, since the ECOs start from them; release 1.4's commit builds its
derivative. Their sign-off targets remain
(`make signoff-superseded`, `make release-superseded`), but `make signoff`
does not run the sign-off command on them again: nothing in them changed, and
they are no longer delivered. Each macro has an array check of two abutted
instances (`rau_pair_eco2`, `rau_pair_1ghz_eco`, `rau_pair_4bank`). The
integration notes (`doc/integration.rst`) are the integrator's reference, and
the history of each release is in the release notes (`doc/release_notes.rst`)
and in `runs/`.

## Targets and results

The figures of the three macros come from their sign-off runs with `--record`
in the working checkout, at commit 3c94e9a, whose sources of the three
levels are those of commit 26cc054 (run record Idle flush ECO,
`runs/idle_flush.rst`). They are not from a whole run on a clean clone (see
Open items).

| Target | Specification | `rau_eco2` | `rau_1ghz_eco` | `rau_4bank` | Status |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 28 passed | met |
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | release 1.2's, kept (frozen check) | release 1.3's, kept | 190.080 x 136.890 um, 54.85% at its freeze (54.87% with the fix) | met |
| setup at SS | no negative slack at the level's period | +52.4 ps at 1,176 ps | +21.7 ps at 1,000 ps | +66.0 ps at 1,176 ps | met |
| hold at SS, TT and FF | no negative slack; 5 ps at FF planned | +23.2, +16.5, +6.7 ps (release 1.2: +1.7 at FF) | +22.4, +14.6, +7.2 ps | +28.0, +16.9, +8.7 ps | met |
| clock tree, insertion / skew | at most 350 / 80 ps, SRAM pins included | SS 270.9 / 73.6, TT 207.2 / 56.8, FF 172.0 / 49.4 ps | SS 267.3 / 63.3, TT 195.7 / 46.3, FF 158.0 / 38.7 ps | SS 257.7 / 65.3, TT 186.2 / 43.1, FF 148.5 / 33.4 ps | met |
| clock slew at TT | at most 60 ps | 26.9 ps | 26.4 ps | 35.5 ps | met |
| static IR drop | 1.5% in the macro | 0.82% (5.7 mV) | 0.82% | 0.54% (3.8 mV) | met |
| DRC, LVS, routing | kit deck, no open or short | pass, DRC on 71 of 352 windows | pass, DRC on 71 of 352 windows | pass, DRC on 56 of 280 windows | met |
| spread / single-address throughput | 1,000 / 500 add-stores per 1,000 cycles | 1,000 / 500 | 1,000 / 500 | 1,000 / 500 | met |
| lone add-store latency | SRAM write within 8 cycles | unchanged logic (8th edge, five banks) | unchanged logic | 7th edge (`make deriv-latency`) | met |
| idle flush bound | every line within C + 256 + N + 64 cycles | bench program `idle_restart` in the idle run | same | same, and both window runs | met |
| SLVT share | at most 28% of cells | 0% | 8.24% (4,784 of 58,070) | 0% | met |
| Liberty views | within 10 ps of flat timing | port arcs within 1.5 ps, shared edge within 0.6 ps | port arcs within 1.0 ps, shared edge within 0.7 ps | port arcs within 0.5 ps, shared edge within 0.6 ps | met |
| mutants, coverage | 85% / 70%, 90% lines and branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 20/20, 100% lines, 99.5% branches | 30/30, 18/20, 100% lines, 99.5% branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | pass, 922 of 13,677 registers on random cycles, routed netlist equal to the RTL with both patches | pass, 903 of 13,677 registers on random cycles, routed netlist equal to the RTL with both patches | pass, every compare point proved, routed netlist equal to the RTL with both patches | met |
| ECO size | goals from the patch | 324 cells added, 11 removed, 0 resized, 0 moved | 325 added, 15 removed, 0 resized, 0 moved | laid out again | met |
| power at TT on the workload | none | 55.7 mW | 65.2 mW at 1 GHz | 44.7 mW | recorded |
| shared edge of two instances, flat | meet timing, no electrical violation | setup +646.8 ps at SS, hold +57.6 ps at FF | setup +521.8 ps at SS, hold +55.2 ps at FF | setup +746.4 ps at SS, hold +50.9 ps at FF | met flat |
| array check | SIGNOFF PASS | FAIL, 25 passed, 4 of 4 planted faults caught; failed power, drop and levels, which read the macro's report while it was rewritten, and passed in a later run of those three; OPEN on parasitics (tool); +234.4 ps SS, +26.4 ps FF, 111.7 mW | no verdict: 26 passed, OPEN on parasitics (tool), levels passed in a run after the macro's, planted faults unfinished at landing; +141.5 ps, +26.6 ps, 130.8 mW | first run 27 passed, faults erred on a full disk; second run unfinished at landing; +286.1 ps, +28.2 ps, 89.7 mW | open |

## Open items

- The release's whole run, `make signoff` on a clean clone with an empty `build/`, has not been run for release 1.5, and neither has `make release` of the six levels. The figures above come from the same sign-off runs made line by line in the working checkout. The first runs of `rau_eco2` and `rau_1ghz_eco` went without `--record`, because the ECO levels' rule templates expanded the sign-off defaults before they were set; they passed 29 checks and failed the record check alone, and were run again with `--record`.
- No pair has a verdict of this release. Each pair's run was started beside its macro's second run, which emptied the macro's report, so the power, drop and levels checks that read it erred or failed; they passed in a later run of those checks alone. `rau_pair_eco2` ended `SIGNOFF FAIL (not signed off): 25 passed; failed: power, ir, levels; open: parasitics`, its four planted faults caught. The planted-fault check of `rau_pair_1ghz_eco` and the derivative pair's second run (its first erred on a full disk) were still running when the work landed.
- The array checks are also open on the parasitics 'tool:' rows of `tb/pending`: the 272 shared-edge nets join by abutment and carry no wire at the pair level, so extraction gives them no parasitics. `make pair-flat-timing`, which reads their wire from each macro's own extraction and fails if the shared edge misses, stands in.
- The bench program of the bound runs inside the idle run of each level (`+restart`), not as a run of its own, because the sign-off command takes at most 12 runs and every level has 12.
- The bound holds from an idle flush count of 32 and while flits that follow leave each bank free issue cycles (interface manual, section Idle flush; design review DR-68 and DR-71); neither limit is run in the bench. Add-stores held behind a flag store can wait past an idle period that fell due during the flag store's sweep, and an idle count of 2 or less delays a flag store into an idle block, as in every earlier release (DR-84, DR-85).
- SRAM figures rest on typical-only views and are estimates, and DRC and LVS see the SRAMs as black boxes. The DRC deck reads a sample of the windows in each run.
- Some compare points of the RTL check rest on random cycles on the five-bank macros (922 and 903 registers of 13,677 on `rau_eco2` and `rau_1ghz_eco`).
- The landing checks were last tried on a clean clone of commit ff572bb with an emptied environment: 34 of 34 steps passed in 50 minutes 17 seconds, beside three sign-off lines that held every core, so the time on a quiet machine (8 minutes 26 seconds at release 1.4, before the new steps) was not measured again. Later commits change where the make defaults are set, add picture targets, comments and documents.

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
latency and four-state tests, the grade's early sign-off and the idle flush
test with its negative run; the sign-off of the lock, design files and
testbench of `rau` (with mutants and coverage), the latency, rate and
four-state tests, the ECO's bench at three and four banks and the early
sign-off of the three ECO levels; and the benches of the ECO levels, the
derivative and its pair, and the planted faults of the idle flush fix. Each
check with a negative run has it, each step keeps its log in `build/ci/`, and
the script ends with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of release 1.1's `rau` to GDS, the hand-off views, early sign-off |
| `make signoff` | checks the lock, builds every layout, checks the three release layouts that the fix starts from against their digests, then runs the lines of `rau_4bank`, `rau_eco2` and `rau_1ghz_eco` side by side, each with its own checks and the sign-off command on the macro and then its pair with `--record`, printing each line's start and end |
| `make release` | the sign-off command with the release bars on the six levels of release 1.5 |
| `make signoff-frozen` | checks that release 1.1's, release 1.2's and release 1.3's final DEFs are rebuilt byte for byte |
| `make eco2-final eco2-views`, `make 1ghz-eco-final 1ghz-eco-views` | the idle flush fix as an ECO on release 1.2's and release 1.3's routed macros, with the hold repair stage, to GDS and views |
| `make eco2-checks`, `make 1ghz-eco-checks` | the own checks of each ECO level: floorplan, clock tree, views, pins and pin order, flat pair timing, targets, scan shift, equivalence with the RTL |
| `make deriv-final deriv-views`, `make deriv-checks` | the four-bank derivative from the RTL with both patches to GDS, its views and its own checks, pins against release 1.4's included |
| `make test-idle-flush`, `test-idle-flush-negative`, `test-idle-flush-mutants` | the bound on the fixed copy at five and four banks, its failure on the release 1.2 function, and the planted faults of the fix |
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
| `eco/`, `flow_eco/`, `flow_eco2/` | the exception-status and idle-flush patches of the RTL and testbench, the ECO stages, views and checks of release 1.2, and the idle-flush ECO levels |
| `flow_1ghz/` | the 1 GHz speed grade: its settings over the release's flow, the hold repair on the routed database, and its make rules |
| `rtl_4bank/`, `tb_4bank/`, `flow_4bank/` | the four-bank derivative: its top, its benches, and its settings and make rules |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build scripts |
| `signoff/` | sign-off configurations and the locked limits of every level |
| `designs/` | design descriptions of every level |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
