Four-bank derivative
====================

``rau_4bank`` is the release 1.2 function at four banks and 850 MHz, in an
outline of its own (block specification, section Four-bank derivative). Its
top sets ``NUM_BANKS`` to 4 on the patched RTL, its layout is the release's
flow with the derivative's settings, and its pair ``rau_pair_4bank`` is built
by the release's pair rules. This record follows the derivative from its
plan to its sign-off runs. "Flow" figures come from the layout flow's own
extraction and timing, "sign-off" figures from the sign-off command.

.. image:: images/rau_4bank_routed.png

The picture shows the routed derivative: four bank columns against the north
edge, each data SRAM facing its tag SRAM across the bank's channel, the
through-bus register columns and pins on the west and east edges, and the
router pins on the south edge.

Plan and review
---------------

The first synthesis of the derivative's top gave 38,422 cells with the eight
SRAMs and met 1,176 ps by its estimate with 14 ps to spare, the latest path
running from a bank's A1 word select to the adder's ``stage_sum``. The cells
entering placement take 6,770.0 um2 and the SRAMs 7,118.2 um2. The plan was
reviewed from the requirements, the request and the plan alone. The review
found one high, one medium and three low faults (DR-54 to DR-58) and four
suspicions that were not faults (DR-59 to DR-62). The high one, the SRAM
clock lead pushing the skew over 80 ps, did not show in the measured tree
(67.7 ps at SS). The drop, estimated at 1.57% to 1.74% by the review's
scaling, measured 0.49%.

Layout runs
-----------

Each run is the whole flow from the derivative's netlist, judged at placement
and global route before detailed routing. The flow takes about two and a half
minutes at eight threads.

=============================== ========== ========== ========== ========== ========== ==========
Run                             Placed     Tree       Global     Routed,    Hold FF,   Cells
                                                      route      flow       flow       routed
=============================== ========== ========== ========== ========== ========== ==========
1, 495 rows (ratio 1.400)       +69.0      +63.8      +54.5      +58.2      +7.4, +8.5 44,036
                                                      hold -1.4             after
                                                                            repair
2, 499 rows (ratio 1.389)       +84.8      +47.5      +36.9      +42.9      +5.8, +8.2 43,702
                                                      hold +11.0            after
                                                                            repair
=============================== ========== ========== ========== ========== ========== ==========

Placed figures are setup at SS with ideal clocks, scan flip-flops, clock gates,
OCV and uncertainty; the tree and global route figures are setup over SS and
FF after their repair rounds. Neither run had routing overflow, and detailed
routing left no violation in either.

Run 1 took the outline of the plan, 495 rows for a ratio of 1.400. Its
starting utilization of 55.30% failed the project's floorplan check, which
holds 54% within one point::

   floorplan check: utilization entering global placement is 55.30%, the target 54%

On the 190.080 um width only 498 and 499 rows meet both the ratio within 1%
and the utilization within one point. Run 2 takes 499 rows (54.85%, ratio
1.389). The sign-off timing of run 1 (setup +70.6 ps at SS, hold +6.9 ps at
FF) and its drop (1.05% on VDD) were read before it was set aside.

The repair stage on the routed database found the least hold at FF on a scan
input of the through-bus column and added one delay cell::

   hold eco: routed and extracted, hold SS 15.5 ps, TT 8.3 ps, FF 5.8 ps, setup at SS 42.9 ps
   hold eco: 1 delay cells added, 0 cells resized, 2 nets routed again, margin 8.0 ps
   hold eco: after the repair, extracted, hold SS 25.3 ps, TT 14.5 ps, FF 8.2 ps, setup at SS 42.9 ps

Own checks
----------

``make deriv-checks`` on run 2, with each negative run rejected:

=================================== ====================================================
Check                               Result
=================================== ====================================================
floorplan                           0 faults: 54.85% starting utilization, ratio 1.389,
                                    four columns with 16.33 um channels, 272 pin pairs,
                                    both register columns, 16 chains of 695 or 696
targets                             outline 190.080 x 136.890 um, SLVT 0%, ``thru_w``
                                    pin load at most 1.04 fF
clock tree, insertion / skew        SS 260.9 / 67.7 ps, TT 188.4 / 44.7 ps,
                                    FF 148.7 / 32.4 ps, SRAM clock pins 35.8, 21.8 and
                                    14.0 ps ahead
views against flat timing           3,388 arcs within 0.5 ps at SS, TT and FF, the 272
                                    shared-edge paths within 0.5 ps
flat pair, shared edge              setup +731.9 ps at SS, hold +119.0 ps at SS,
                                    +79.5 ps at TT, +53.3 ps at FF, no slew,
                                    capacitance or fanout violation
scan shift                          16 chains pass in 1,208 cycles
lone add-store latency              SRAM write on the 7th edge (``make deriv-latency``)
=================================== ====================================================

Sign-off of run 2
-----------------

A whole sign-off run of ``rau_4bank`` on run 2, before the pending list and
the run table held the derivative, took 34 minutes at five jobs::

   SIGNOFF FAIL rau_4bank (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim

The record check had no row yet for the derivative. Every other check passed
or was open on the rows described below.

================================ ===============================================
Figure                           Sign-off
================================ ===============================================
setup, SS                        +50.6 ps, a bank's A1 word select to the adder's
                                 ``stage_sum``
hold                             +23.7 ps at SS, +14.8 ps at TT, +7.2 ps at FF (a
                                 through-bus scan input)
power, TT, workload              44.7 mW
static drop                      0.49% (3.46 mV) on VDD, 0.47% on VSS, at the tag
                                 SRAMs of banks 0 and 1
clock slew, TT                   34.7 ps
DRC                              pass on 56 of 280 windows
throughput                       1,000 spread and 500 single-address add-stores
                                 per 1,000 cycles
================================ ===============================================

The dropped idle flush
----------------------

Both window runs of the derivative's bench fail at four banks, on the RTL,
the synthesized netlist and the final netlist alike::

   BENCH FAIL cycle 4408 (window): 40 addresses still pending 1524 cycles into an idle period

The test sends 40 add-stores to sets near the start of each bank while the
idle flush of the previous idle period is still sweeping. Traced on the RTL,
the flush that started in cycle 2850 has passed those sets when they arrive.
The next idle period falls due in cycle 2924, while that pass still runs.
Each bank ignores the start pulse, since a running pass is not restarted, but
the flush sequencer marks the idle period as served. The pass ends in cycle
3106 without visiting the new lines again, and no further flush starts until
another ingress flit arrives. The lines then wait for aging, at least 2,048
cycles at the smallest window. The interface manual bounds them at
*C* + 256 + *N* + 64 = 384 cycles after the last ingress flit.

The fault is in the release 1.2 function, and the five-bank macros carry it
too. Their bench runs do not reach it, because at five banks the same
addresses fall in sets that the running pass has not yet visited. ``make
test-idle-flush`` sends 40 add-stores to the lowest sets while an idle flush
runs and reads the block at the manual's bound: at five and at four banks all
40 words are still pending::

   idle flush: 5 banks, 40 words pending 384 cycles after the last flit, bound 384 cycles
   idle flush: 4 banks, 40 words pending 384 cycles after the last flit, bound 384 cycles

On a scratch copy whose banks keep a flush start that arrives during a pass
and begin another pass when it ends, the test passes at both bank counts and
both window runs pass at four banks. That copy is not part of the project; a
change of the delivered function needs a change request of its own. The
derivative keeps the delivered function as requested, so both runs stay in
its bench as listed misses in ``tb/pending``, with coverage, mutants and the
gate-level runs, which need every run of the bench to pass, listed with them.
A flag store is not affected, since it waits for a running pass to end and
then sweeps every bank again.

Whole run
---------

Release 1.4's whole run is ``make signoff-derivative SIGNOFF_LINE_JOBS=6`` on
a clean clone of commit a079947 with an empty ``build/``, in a checkout where
the locked limits are reachable. The target first required ``signoff lock`` to
pass there::

   pass files: 0 of 32 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

======================================== ============ ============ =========
Line                                     Started      Ended        Minutes
======================================== ============ ============ =========
layouts: rau, its ECO and grade, the     21:03:10     21:22:03     19
derivative, its views and its pair
frozen digests and the derivative's own  21:22:09     21:31:13     9
checks
``rau_4bank``, then ``rau_pair_4bank``   21:22:09     23:02:57     101
======================================== ============ ============ =========

The whole run took 120 minutes and ended with exit 0. The machine's memory in
use peaked at 26.0 GB at 21:27, with other runs beside it.

The frozen layouts came out to their digests::

   build/rau/final/rau.def: OK
   build/eco/final/rau.def: OK
   build/rau_1ghz/final/rau.def: OK

Every own check of the derivative passed with its negative run, with the
figures of the second outline above: floorplan, targets, clock tree, views,
flat pair timing, scan shift and the lone add-store latency. The derivative's
final DEF and netlist equal those of the working build byte for byte, on
which ``make deriv-fourstate`` (added after that commit: from unknown
registers and two random starts, PASS) and ``make deriv-equiv`` (the routed
netlist equivalent to the patched RTL at four banks) were run. The
derivative's sign-off, with ``--record``, took 28 minutes::

   SIGNOFF OPEN rau_4bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the earlier sign-off of run 2 in every place
given: setup +50.6 ps at SS, hold +7.2 ps at FF, 44.7 mW, 0.49% drop, 38,414
cells synthesized, 26,020.1 um2 of die. The RTL check proved all 466
outputs, 11,123 registers and 736 SRAM inputs equal to the RTL, with no
compare point left to random cycles.

.. image:: images/rau_pair_4bank_routed.png

The pair places the two derivatives as abstracts between its strips of port
buffers, with its M9 straps over both (``make deriv-pair-image``). The pair's
sign-off followed from 21:51 to 23:02 and read the derivative's report of the
same run::

   SIGNOFF OPEN rau_pair_4bank (not signed off): 27 passed; open: parasitics, levels; not applicable: frozen, antenna, rebuilt, goals, record

Its parasitics row is the 'tool:' row of the other pairs, seen in its own
report (272 of 2,668 loaded nets without parasitics at SS, TT and FF, the
shared edge ``middle_data`` and ``middle_side``). Its levels check is open
because the derivative's run is open on its listed rows::

   fail rau_4bank: build/signoff/rau_4bank.full/report.json says OPEN [open: listed at the block's level]

With the macro's timing views, setup at SS has +195.8 ps and hold at FF
+30.3 ps (+42.1 ps at TT), the pair draws 89.7 mW at TT on the workload, each
instance at its own run's 44.7 mW, and the drop at the pair's level is 0.14%
against its 0.5%. The pair's bench passed 15 of 15 items, its mutant check
caught 30 of 30 and 20 of 20, coverage reached 100% of lines and branches, and
each of the five planted faults failed the bench::

   round_carry caught by bench:run/west=rounding,east=rounding,seed=1,banks=4: BENCH FAIL cycle 55 (east rounding): exception register reads 00000000, missing bits 1
   through_reset caught by bench:run/test=workload,banks=4: BENCH FAIL cycle 5 (workload)
   short_through caught by bench:run/test=workload,banks=4: BENCH FAIL cycle 4 (workload)
   shared_reset caught by bench:run/test=resets,seed=3,banks=4: BENCH FAIL cycle 2805 (east resets)
   crossed_credit caught by bench:run/test=workload,banks=4: BENCH FAIL cycle 14277 (east workload)

Release runs
------------

``make release-deriv SIGNOFF_JOBS=5`` ran in the same clone on the whole
run's layouts, at the same commit, from 22:09:26 to 22:43:00, while the
pair's sign-off was still running::

   SIGNOFF FAIL rau_4bank (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count a listed row as a failure, and the four checks that
failed are the rows of the dropped idle flush. The lock check compared the
locked files (3 of 3 items), and the record check found all 17 recorded
figures repeated.

``make release-pair-deriv SIGNOFF_JOBS=14`` followed in the same clone after
the whole run, from 23:12 to 23:45::

   SIGNOFF FAIL rau_pair_4bank (not signed off): 28 passed; failed: parasitics, levels; not applicable: frozen, antenna, rebuilt, goals

The parasitics 'tool:' row and the levels check, open on the derivative's
listed rows, count as failures under the release bars. The lock check, the
record check (20 figures repeated) and the five planted faults passed.

Benches
-------

The derivative's bench is the patched testbench with its design under test
made ``rau_4bank`` and its built bank count set to four, with the twelve runs
of the ECO's bench at ``+banks=4``. Ten runs pass, with 1,000 spread and 500
single-address add-stores per 1,000 cycles on the workload, and the two
window runs fail on the dropped idle flush below. For information only, a
scratch configuration without the two window runs, which is not part of the
project, caught 30 of 30 drawn and 18 of 20 control mutants (survivors: the
reset of ``wb_valid`` in bank 0 and a queue entry's push held at 1) and
reached 100% of lines and 99.51% of branches.

The derivative's pair has a bench of its own, since the locked pair bench
stays as it is. It drives both instances' links and the through bus, checks
the bus four cycles from ``thru_w`` of ``u_west`` to ``thru_e`` of
``u_east`` in every cycle, resets included, and runs a rounding program of
640 cases an instance over all four banks (all-ones significands below the
rounding point with a tie, above, below or no remainder, ties to even,
carries out of the significand, borrows), each against the bench's own exact
FP32 reference. Its mutant check caught 30 of 30 drawn and 20 of 20 control
mutants, with 100% of lines and branches. The guard bit of the all-ones term
of the rounding carry, the mutant that survived the locked pair bench on the
patched RTL, is planted as a fault of the pair with the four array faults of
the release, and each failed the bench on a scratch copy. The window program
is left out of the pair bench, because it fails on the dropped idle flush as
the macro's window runs do; the macro's bench keeps those runs as listed
misses, so the pair bench does not exercise idle flushes between idle
periods of the window program.

The lone add-store latency test of the release, run on ``rau_4bank`` with
its SRAM probes one level deeper, found every one of 845 lone add-stores
written on the 7th edge in its quiet, idle-flush and aging phases, and its
negative run expecting the 6th edge failed on all of them.

Not run
-------

The mutant and coverage checks of the derivative's own bench could not be
judged, for the reason above. The pair bench's mutant check covers the same
RTL at four banks inside both instances.
