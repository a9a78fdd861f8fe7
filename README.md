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

![Routed layout of rau](doc/images/rau_routed.png)

The picture shows the routed block: five bank columns of a data SRAM over its
tag SRAM against the north edge, the through-bus register columns and pins on
the west and east edges, and the router pins on the south edge. `make
readme-image` draws it from the final DEF.

`rau` is **signed off**. One `make signoff` on a clean checkout of commit
7e7ace0, with an empty `build/`, built both levels from the RTL (frozen at
2584aad) to GDS and ran the sign-off command on `rau` with `--record`, which
ended `SIGNOFF PASS rau: 28 passed` (frozen, antenna, rebuilt, levels, faults
and record not applicable). It then stopped after 88 minutes in the project's
own checks: the negative run of the pair's flat timing no longer cut the
shared edge, whose nets now keep their RTL names. Commit 8ce11a5 mends that
run alone. On the same checkout, brought to 8ce11a5 with nothing rebuilt,
`make signoff-checks` passed every own check with its negative run, and the
sign-off command on the array check `rau_pair` ended `SIGNOFF OPEN rau_pair: 28 passed; open: parasitics` (frozen, antenna, rebuilt, goals and record not applicable). Its one
open item is the 'tool:' row of `tb/pending` on the parasitics of the
272 abutted nets of the shared edge, for which `make pair-flat-timing` stands
in. Its power and drop now run under the corrected limits of the array level
and pass. The run is recorded in `runs/release_1_1.rst`, and its figures in
`runs/signoff.csv`, where `--record` changed nothing for `rau`.

**Release 1.1** is commit 18dac72, which adds section 1.1 of
`doc/release_notes.rst`, after the testbench additions of commit 433c38d,
which change no design file and came after the run. On the layouts of that
run the two commands of `make release` ended `SIGNOFF PASS rau: 29 passed`
for `rau` and `SIGNOFF FAIL rau_pair: 28 passed; failed: parasitics, record`
for `rau_pair`. The pair's release ran before its whole run had recorded the
pair's first power figure, so the record check failed on `power_mw`; once
recorded, the pair should fail on its 'tool:' row alone, but that release
run was not repeated (`runs/release_1_1.rst`). The
integrator's reference is `doc/integration.rst`. Release 1.0 (commit 4541f3c)
is described in the same notes.

## Targets and results

Figures of `rau` from that run unless the row names another.

| Target | Specification | Measured | Status |
|---|---|---|---|
| outline | 1.4 : 1 at 54% starting utilization, frozen at RTL freeze | die 216.000 x 153.900 um (33,242 um2), ratio 1.404, 53.95% entering placement | met |
| placed cells | about 52,000 | 52,962 after placement repair; 57,466 final, of which 2,917 hold buffers | met |
| SRAMs | eight planned (four banks) | ten, five banks chosen to come nearest the planned cell count (`runs/bank_count.rst`) | as accepted |
| setup at SS, 1,176 ps | no negative slack | +55.3 ps, TNS 0, extracted, 5% OCV, 10% on SRAMs | met |
| hold at SS, TT and FF | no negative slack | +1.8 ps at FF, +10.4 ps at TT, +23.0 ps at SS | met, little margin |
| clock tree | insertion at most 350 ps, skew at most 80 ps, SRAM pins included | SS 270.8 / 73.6 ps, TT 207.1 / 56.8 ps, FF 172.0 / 49.4 ps (`make clock-tree-check`) | met |
| clock slew at TT | at most 60 ps | 24.6 ps | met |
| static IR drop | 1.5% in the macro | 0.82% (5.7 mV), at the top of the bank channels | met |
| DRC, LVS, routing | kit deck, no open or short | pass; DRC read 71 of 352 windows in the run, and three further draws of 71 on the layout of release 1.0 found no judged marker; SRAMs are black boxes | met |
| spread-address throughput | 1,000 add-stores per 1,000 cycles | 1,000 (`bench_spread_adds_per_kcycle`) | met |
| single-address throughput | 500 per 1,000 cycles | 500 (`bench_single_adds_per_kcycle`) | met |
| lone add-store latency | SRAM write within 8 cycles | 8th edge with 5 banks, 7th with 4 (own latency test, sweeps active) | met |
| SLVT share | at most 28% of cells | 0% | met |
| Liberty views | within 10 ps of flat timing | every port arc within 1.5 ps, every shared-edge path of the pair within 0.6 ps, at SS, TT and FF (`make views-check`) | met |
| mutants, coverage | 85% / 70%; 90% lines and branches | 30 of 30, 19 of 20 in the default draw; seeds 7, 8 and 9 also pass their bars, with the survivors listed under open items; 100% lines, 99.5% branches | met |
| equivalence | netlist equal to the synthesized netlist and to the RTL | both pass; 921 of 42,261 RTL compare points rest on random cycles (`runs/equiv_points.rst`) | met |
| power | none | 55.6 mW at TT on the workload, 45.2 mW of it the SRAMs' estimate; two abutted instances 111.5 mW | recorded |
| shared edge of two instances | meet timing, no electrical violation | flat: +646.9 ps setup at SS, +57.6 ps hold at FF, no slew, capacitance or fanout violation; tolerated clock offset between neighbours -646 to +57 ps | met flat |
| `rau_pair` sign-off | SIGNOFF PASS | `SIGNOFF OPEN`: 28 checks pass (bench, 100% lines and branches, mutants 30/30 and 20/20, gate simulation, four faults caught, slack +234.4 / +26.5 ps, power 111.5 mW at TT, static drop 0.117% of its 0.5%, DRC, LVS, levels); parasitics of the 272 abutted nets is a tool row (`tb/pending`) | open |

## Open items

The SRAM figures rest on typical-only views and are estimates. RTL freeze
and the frozen outline are in the specification (section RTL freeze).

`rau_pair` stays open on one row of `tb/pending`:

| Row | Cause | Stand-in |
|---|---|---|
| `rau_pair:parasitics` | tool: the 272 shared-edge nets (`middle_data[0..255]`, `middle_side[0..15]`, as the report names them) join by abutment and carry no wire at the pair level, so extraction gives them no parasitics | `make pair-flat-timing`, which reads their wire from the macro's own extraction and fails `make signoff` if the shared edge misses |

Mutants that survive the testbench in some draw of the sign-off command
(`runs/release_1_1.rst`, testbench of commit 433c38d): an extra SRAM read
that only the SRAM pins show, whether a skipped set restarts the count of
backlog cycles, the egress grant order between banks and the start of a flag
store's sweep, which the interface leaves free or does not state, and the
add-store counter past bit 25, which needs more cycles than the bench's
budget. Every draw passes its bars.

The pair's release run failed on its record check as well as its 'tool:'
row, because it ran before the pair's first power figure was recorded, and
was not repeated.

Also open: 921 compare points of the RTL check stay on random cycles (the
tag product of the queues and the bank modulo of the dispatch, which
synthesis builds differently from the RTL's arithmetic, `runs/equiv_points.rst`).
Hold at FF has 1.8 ps of margin at sign-off. The DRC deck reads a sample of
the windows in each run; four draws on each level found no judged marker.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (the
synthesis, layout, simulation and equivalence tools, with their versions and
the step each runs), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off. The test command is:

    bash .ci/run

It runs the sign-off of the lock, design files, testbench, mutants and
coverage, synthesis, equivalence of the synthesized netlist, the layout
through global placement and repair, equivalence of the placed netlist, the
early sign-off of both levels, the floorplan check with its negative run, the
layout target check, the scan shift simulation of all 16 chains with its
negative run, and the latency, rate and four-state tests, and ends with a
count of passed and failed steps. On a clean clone of commit 433c38d, with
an emptied environment and the system's path alone, it passed 12 of 12 steps
in 15 minutes on 15 cores, beside other runs.

| Command | What it does |
|---|---|
| `make` | synthesis, equivalence, layout of `rau` to GDS, the hand-off views, early sign-off |
| `make views` | hand-off views of `rau` in `build/rau/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, pin order (doc/integration.rst) |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each with `--record`, and the project's own checks between them (about 2.5 hours from a clean checkout with other runs beside it, 72 minutes of it the RTL check of `rau`) |
| `make release` | the sign-off command with the release bars on both levels |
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
| `flow/`, `flow_pair/` | floorplan, power grid, pins, scan, placement, clock tree, repair, routing and finishing scripts of each level |
| `views/` | generators of the hand-off views |
| `scripts/` | floorplan, target, clock tree, views and flat pair timing checks, pictures and build helpers |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface manual, integration notes, model notes, design review and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
