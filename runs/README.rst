Runs
====

One row for each run that decided something. Timing is setup at SS with
ideal clocks unless the stage is later. Hold, routing overflow and DRC are
given once the stage that measures them has run.

.. csv-table::
   :header: "Run", "Commit", "Stage", "Banks", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Cells", "Std. area (um2)"

   "first synthesis", "28d7403", "synthesis", "3, 4, 5", "+8, +18, +5 (estimate)", "--", "--", "--", "--", "31,881, 38,919, 49,801", "4,763, 5,878, 7,405"
   "four-bank placement", "827131c", "repair", "4", "+73.9", "0", "--", "0 (estimate)", "--", "40,571", "6,876"
   "bank-count choice", "4369df3", "repair", "4, 5", "+83.0, +55.2", "0, 0", "--", "0 (estimate)", "--", "39,717, 52,872", "--, 8,882"
   "landing checks", "e4ee71f", "repair", "5", "+47.1", "0", "--", "0 (estimate)", "--", "53,035", "8,869"
   "pair, first layout", "0c9b8cb", "route, pair", "5", "+38.0 (flat)", "0", "+2.2 (flat, FF)", "0", "0 (router)", "1,199", "88.0"
   "first route", "436798d", "GDS", "5", "met", "0", "-4.5", "0", "--", "62,974", "9,639"
   "port buffers", "0998d1a", "GDS", "5", "met", "0", "-0.9", "0", "--", "60,288", "9,489"
   "first whole sign-off", "1f8b509", "sign-off", "5", "+47.6", "0", "+1.2", "0", "299", "61,598", "9,547"
   "supply via stacks", "c89ae7e", "sign-off", "5", "+59.4", "0", "+7.3", "0", "0", "63,139", "9,664"
   "pair, macro routed again", "5a0fb46", "route, pair", "5", "+50.8 (flat)", "0", "+6.3 (flat, FF)", "0", "0 (router)", "1,199", "88.0"
   "grid outline, chains by clock", "42bea9c", "GDS, sign-off without DRC", "5", "+50.4", "0", "+3.0", "0", "0 (router)", "57,454", "9,312"
   "M5 straps at 2.7 um", "e633666", "GDS, power and drop", "5", "+45.0 (flow)", "0", "+2.4 (flow, FF)", "0", "0 (router)", "57,466", "9,322"
   "whole run, clean checkout", "4fee2ba", "sign-off", "5", "+55.3", "0", "+1.8", "0", "0", "57,466", "9,322"
   "pair, whole run", "4fee2ba", "sign-off, pair", "5", "+234.4", "0", "+26.5", "0", "0", "1,199", "88.0"
   "release 1.1, clean checkout", "7e7ace0", "sign-off", "5", "+55.3", "0", "+1.8", "0", "0", "57,466", "9,322"
   "release 1.1, pair", "8ce11a5", "sign-off, pair", "5", "+234.4", "0", "+26.5", "0", "0", "1,199", "88.0"
   "ECO exceptions, first links", "185e0d4", "ECO route (flow timing)", "5", "+44.1", "0", "+2.4 (FF)", "0", "0 (router)", "57,681", "--"
   "ECO exceptions, balanced links", "ca8205f", "sign-off", "5", "+52.5", "0", "+1.7", "0", "0", "57,682", "9,344"
   "ECO exceptions, pair", "1529b1d", "sign-off, pair", "5", "+234.4", "0", "+26.5", "0", "0", "1,199", "88.0"
   "release 1.2 whole run, rau", "8ac9c4e", "sign-off", "5", "+55.3", "0", "+1.8", "0", "0", "57,466", "9,322"
   "release 1.2 whole run, rau_eco", "8ac9c4e", "sign-off", "5", "+52.5", "0", "+1.7", "0", "0", "57,682", "9,344"
   "release 1.2 whole run, both pairs", "8ac9c4e", "sign-off, pair", "5", "+234.4", "0", "+26.5", "0", "0", "1,199", "88.0"
   "850 MHz layout at 1,000 ps", "68e9a93", "rau_eco of the 1.2 whole run, timed", "5", "-131.8", "-74,681", "+24.5 (SS)", "0", "--", "57,682", "9,344"
   "grade, synthesis with SLVT", "63fea36", "synthesis", "5", "+8 (estimate)", "--", "--", "--", "--", "49,715", "--"
   "grade run 1b, SLVT fillers", "before 63fea36", "GDS, sign-off slack", "5", "+16.8 (flow)", "0", "+6.5 (flow, FF)", "0", "0 (router)", "58,152", "9,375"
   "grade run 2, port buffers kept", "before 63fea36", "GDS, sign-off slack", "5", "+26.3", "0", "+3.0", "0", "0 (router)", "58,456", "9,407"
   "grade run 3, hold repair stage", "63fea36", "sign-off, stopped before the RTL check, frozen pins failed", "5", "+21.1 (flow)", "0", "+9.0 (flow, FF)", "0", "0", "58,461", "--"
   "grade run 4, release 1.1's pins", "28a47d5", "sign-off", "5", "+21.7", "0", "+7.2", "0", "0", "57,760", "9,335"
   "grade sign-off with record, rau_1ghz", "66058c8", "sign-off", "5", "+21.7", "0", "+7.2", "0", "0", "57,760", "9,335"
   "grade sign-off with record, rau_pair_1ghz", "66058c8", "sign-off, pair", "5", "+141.6", "0", "+26.6", "0", "0", "--", "88.0"
   "release 1.3 whole run, rau", "3d86c39", "sign-off", "5", "+55.3", "0", "+1.8", "0", "0", "57,466", "9,322"
   "release 1.3 whole run, rau_eco", "3d86c39", "sign-off", "5", "+52.5", "0", "+1.7", "0", "0", "57,682", "9,344"
   "release 1.3 whole run, rau_1ghz", "3d86c39", "sign-off", "5", "+21.7", "0", "+7.2", "0", "0", "57,760", "9,335"
   "release 1.3 whole run, rau_pair and rau_pair_eco", "3d86c39", "sign-off, pair", "5", "+234.4", "0", "+26.5", "0", "0", "1,199", "88.0"
   "release 1.3 whole run, rau_pair_1ghz", "3d86c39", "sign-off, pair", "5", "+141.6", "0", "+26.6", "0", "0", "--", "88.0"
   "four-bank derivative, 495 rows", "7ab3866", "GDS, sign-off timing", "4", "+70.6", "0", "+6.9", "0", "0 (router)", "44,036", "7,316"
   "four-bank derivative, 499 rows", "44c6c22", "sign-off without a record row", "4", "+50.6", "0", "+7.2", "0", "0", "43,702", "7,262"
   "release 1.4 whole run, rau_4bank", "a079947", "sign-off", "4", "+50.6", "0", "+7.2", "0", "0", "43,702", "7,262"
   "release 1.4 whole run, rau_pair_4bank", "a079947", "sign-off, pair", "4", "+195.8", "0", "+30.3", "0", "0", "1,199", "88.0"
   "idle flush fix, rau_4bank laid out again", "3c94e9a", "sign-off", "4", "+66.0", "0", "+8.7", "0", "0", "44,054", "7,301"
   "idle flush ECO, rau_eco2", "3c94e9a", "sign-off", "5", "+52.4", "0", "+6.7", "0", "0", "57,995", "9,385"
   "idle flush ECO, rau_1ghz_eco", "3c94e9a", "sign-off", "5", "+21.7", "0", "+7.2", "0", "0", "58,070", "9,377"
   "pending sums, window compare in the write's cycle, rau_eco2", "c308706", "ECO route (flow timing)", "5", "-332.4", "-7,965.7", "+2.3 (FF)", "0", "0 (router)", "--", "--"
   "pending sums, cones copied for unproven queue registers, rau_eco2", "before 42d9423", "ECO route (flow timing)", "5", "-240.0", "-52,630.0", "+1.1 (FF)", "0", "0 (router)", "--", "--"
   "release 1.6 whole run, rau_4bank", "7e7edc3", "sign-off", "4", "+48.2", "0", "+2.5", "0", "0", "43,429", "7,294"
   "release 1.6 whole run, rau_1ghz_eco", "7e7edc3", "sign-off", "5", "+21.7", "0", "+6.7", "0", "0", "58,137", "9,385"
   "release 1.6, rau_eco2: slack, clocks, power, drop, frozen, DRC alone", "7e7edc3", "sign-off, partial (working checkout, same layout)", "5", "+51.6", "0", "+6.8", "0", "0", "--", "--"
   "release 1.6 whole run, rau_pair_1ghz_eco", "7e7edc3", "sign-off, pair", "5", "+68.1", "0", "+26.6", "0", "0", "1,199", "--"
   "release 1.6, rau_eco2 against its ECO-built synthesized netlist", "ec8d7d8", "sign-off (whole run's clone, same layout)", "5", "+51.6", "0", "+6.8", "0", "0", "58,086", "9,392"
   "release 1.6, rau_eco2 release run", "ec8d7d8", "sign-off, release bars", "5", "+51.6", "0", "+6.8", "0", "0", "58,086", "9,392"
   "release 1.6, rau_1ghz_eco release run", "ec8d7d8", "sign-off, release bars", "5", "+21.7", "0", "+6.7", "0", "0", "58,137", "9,385"
   "release 1.6, rau_eco2 with the clock slew stage", "3c669da", "sign-off (working checkout)", "5", "+48.1", "0", "+5.8", "0", "0", "58,302", "9,409"
   "release 1.6, rau_1ghz_eco with the clock slew stage", "3c669da", "sign-off (working checkout)", "5", "+21.7", "0", "+5.6", "0", "0", "58,370", "9,405"
   "release 1.6, rau_pair_eco2 with the clock slew stage", "3c669da", "sign-off, pair (working checkout)", "5", "+129.4", "0", "+24.0", "0", "0", "1,199", "--"
   "release 1.6, rau_pair_1ghz_eco with the clock slew stage", "3c669da", "sign-off, pair (working checkout)", "5", "+73.9", "0", "+26.8", "0", "0", "1,199", "--"
   "release 1.6, rau_pair_4bank with patience 10 and record", "2500c56", "sign-off, pair (whole run's clone)", "4", "+225.9", "0", "+27.4", "0", "0", "1,199", "--"
   "release 1.6, rau_eco2 with the clock slew stage, release run", "31d0696", "sign-off, release bars (working checkout)", "5", "+48.1", "0", "+5.8", "0", "0", "58,302", "9,409"
   "release 1.6, rau_pair_eco2", "ec8d7d8", "sign-off, pair", "5", "+139.1", "0", "+26.4", "0", "0", "1,199", "--"
   "release 1.6, rau_pair_4bank: faults timed out, no record", "ec8d7d8", "sign-off, pair", "4", "+225.9", "0", "+27.4", "0", "0", "1,199", "--"
   "release 1.7, rau_4bank laid out again", "534bdf3", "sign-off (working checkout)", "4", "+54.0", "0", "+5.6", "0", "0", "43,320", "7,287"
   "release 1.7, rau_eco2, first run: nets rerouted over the goal", "534bdf3", "sign-off, failed on goals alone (working checkout)", "5", "+48.1", "0", "+5.8", "0", "0", "58,570", "9,438"
   "release 1.7, rau_1ghz_eco, first run: nets rerouted over the goal", "534bdf3", "sign-off, failed on goals alone (working checkout)", "5", "+21.7", "0", "+5.7", "0", "0", "58,730", "9,444"
   "release 1.7, rau_eco2", "534f085", "sign-off (working checkout)", "5", "+48.1", "0", "+5.8", "0", "0", "58,570", "9,438"
   "release 1.7, rau_1ghz_eco, second run: killed out of memory", "534f085", "sign-off, stopped in its RTL check", "5", "--", "--", "--", "--", "--", "--", "--"
   "release 1.7, rau_1ghz_eco", "534f085", "sign-off (working checkout)", "5", "+21.7", "0", "+5.7", "0", "0", "58,730", "9,444"
   "release 1.7, rau_pair_4bank", "534bdf3", "sign-off, pair, stopped in its planted faults at landing", "4", "--", "--", "--", "0", "0", "1,199", "--"
   "release 1.7, rau_pair_eco2", "534f085", "sign-off, pair, stopped in its planted faults at landing", "5", "--", "--", "--", "0", "0", "1,199", "--"
   "release 1.7, rau_pair_eco2, second run", "964809e", "sign-off, pair (working checkout)", "5", "+120.7", "0", "+24.0", "0", "0", "1,199", "--"
   "release 1.7, rau_pair_1ghz_eco", "964809e", "sign-off, pair (working checkout)", "5", "+85.4", "0", "+26.8", "0", "0", "1,199", "--"
   "release 1.7, rau_pair_4bank, second run", "964809e", "sign-off, pair (working checkout)", "4", "+247.0", "0", "+28.8", "0", "0", "1,199", "--"
   "release 1.7, rau_eco2 release run", "964809e", "sign-off, release bars (working checkout)", "5", "+48.1", "0", "+5.8", "0", "0", "58,570", "9,438"
   "release 1.7, rau_1ghz_eco release run, first: killed out of memory", "964809e", "sign-off, release bars, stopped in its bench and DRC", "5", "--", "--", "--", "--", "--", "--", "--"
   "release 1.7, rau_1ghz_eco release run", "964809e", "sign-off, release bars (working checkout)", "5", "+21.7", "0", "+5.7", "0", "0", "58,730", "9,444"
   "release 1.7, rau_4bank release run", "964809e", "sign-off, release bars (working checkout)", "4", "+54.0", "0", "+5.6", "0", "0", "43,320", "7,287"

Records: ``clean_idle.rst`` (a flag store delayed by an idle pass over a
clean block, the mend, its tests, the three macros laid out again, their
checks and sign-off, the goal of nets rerouted and the run killed out of
memory, the array checks and the release bars), ``pending_sums.rst`` (the four cases of sums left pending, the mend,
its ECO and the clock slew measured at every pin, with the whole run of
release 1.6), ``idle_flush.rst`` (the dropped idle flush fixed: the failing case, the rule and the model's counterexample to its first form, the tests, the ECO stages on releases 1.2 and 1.3, the derivative laid out again, sign-off of the three macros and their pairs, and what failed on the way), ``four_bank.rst`` (the four-bank derivative: plan and review, the outline changed after its first placement, layout runs, own checks, benches, the dropped idle flush its bench found, and its sign-off runs), ``release_1_3.rst`` (the whole run of all six levels at one commit, its lines' times and peak memory, and the release runs of release 1.3), ``speed_grade.rst`` (the 1 GHz speed grade: plan and review, the layout runs and what failed on the way, worst paths before and after, the SLVT share, hold at FF, own checks and sign-off), ``eco_exceptions.rst`` (status register 5 as a functional ECO on the routed macro: review, cone comparison, scan links, layout and sign-off of ``rau_eco``, mutant draws 8 and 9, and the whole run and release runs of release 1.2), ``release_1_1.rst`` (the array check under its corrected limits,
the names of the shared edge, the stop without the array latency, the
testbench's surviving mutants, further DRC draws and the whole run of release
1.1), ``closure.rst`` (grid outline, scan chains linked by clock cluster,
the shared edge, the static drop, the pair's testbench and port budgets, and
the whole run of both levels from a clean checkout, with the routed pair in
``images/rau_pair_routed.png``), ``equiv_points.rst`` (the compare points of
the RTL check that rest on random cycles), ``synth_counts.rst`` (first synthesis), ``bank_count.rst`` (four
or five banks), ``flag_release.rst`` (a flag store held forever by aging
sweeps, and an idle flush that never finished), ``pair_first.rst`` (layout,
flat timing and sign-off of two abutted instances), ``route_first.rst`` (clock
tree, routing, GDS and the first whole sign-off of ``rau``).

The pair's rows count its own cells (port and clock buffers). The first two
give the timing of the whole pair, flat with the routed macro in both
instances; the whole run gives the sign-off command's timing of the pair with
the macro's views. "flow" marks the layout flow's own timing at its last
stage.

During the work on release 1.3, the landing checks (``bash .ci/run``) ran on
a clean clone of commit 76a8260 with an emptied environment and the system's
path alone, beside one sign-off run, and passed 17 of 17 steps in 19 minutes
12 seconds on 15 cores.

For release 1.6, the landing checks ran on a clean clone of commit e86c367
with an emptied environment and the system's path alone, at lower priority
beside the whole run's sign-off lines, and passed 37 of 37 steps in 38
minutes 4 seconds; the derivative pair's bench was the longest step (31
minutes).

For release 1.7, the landing checks ran on a clean clone of commit 534f085
with an emptied environment and the system's path alone, held to 4 cores
beside two sign-off runs and a pair run, and passed 40 of 40 steps in 67
minutes; the derivative pair's bench was the longest step (51 minutes).
