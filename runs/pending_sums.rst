Pending sums
============

Release 1.6 mends four ways in which the release 1.5 function left combined
sums pending for good under legal input, and measures the clock slew limit at
every corner. The three delivered macros take the mend: ``rau_eco2`` and
``rau_1ghz_eco`` as an ECO of both patches on release 1.2's and release 1.3's
routed databases, and ``rau_4bank`` laid out again from the RTL. The rules are
in the specification, section Idle flush ECO, and the interface manual,
sections Configuration registers and Idle flush.

Failing cases
-------------

``make test-pending-sums-negative`` runs the four cases of the bench program
``pending_sums`` on the release 1.5 function at 5, 4 and 3 banks. Each fails
with lines still pending past the bound, for example at five banks::

   rewrite: all 20 lines pending in cycle 20,886 (window 2,048 written again every 1,024 cycles)
   flag:    3 lines (bank 0 set 0, bank 1 set 2, bank 2 set 4) pending 6,000 cycles after the last flit
   queue:   line B (bank 0 set 1) pending, 10 of 16 idle counts
   credits: the 4 lines in sets 0 to 3 pending, 5 of 5 runs

The window write loaded the epoch counter with the written value, so writes
less than a window apart kept the epoch from advancing. The idle counter ran
from the last ingress flit, while add-stores of earlier flits could still wait
behind a flag store, behind same-address add-stores in a bank queue, or for
eviction room, and a pass that started before they were written skipped their
sets as clean. An idle period that fell due during a flag store's sweep was not
passed on and set the fired flag all the same.

Mend
----

``eco/pending_sums.patch``, applied after the idle-flush patch:

- The idle count advances only in quiet cycles: no flit arriving or waiting
  in the ingress buffer or the divide stage, the flag state idle, and every
  bank's new ``adds_written`` high (queue empty, no pipeline stage holding an
  add-store). Any other cycle restarts the count and clears the fired flag.
  The sequencer's guard on the flag sweep goes, since no idle period can fall
  due during a flag store.
- In the cycle after a window write, the epoch counter loads the window
  register only where the counter is 0, the window is 0 or the window is
  below what remains; otherwise it runs on and reloads at the end of the
  period.

The first form compared the decoded window with the counter in the cycle of
the write. The ECO on release 1.2's database then missed setup by 332.4 ps at
SS on ``remaining_q`` and ``epoch_q`` (217.0 ps at 1 GHz), behind the ingress
read pointer, the decode and the window's raise to its minimum. The compare
now reads the window register a cycle later.

Tests
-----

==================================== =============================================
Check                                Result
==================================== =============================================
``make test-pending-sums``           every case passes at 5, 4 and 3 banks on the
                                     mended copy (11 s); each idle case also
                                     checks that no line leaves before the
                                     reference cycle plus the count
``make test-pending-sums-negative``  every case fails on the release 1.5
                                     function with lines pending past the bound
``make test-pending-sums-mutants``   9 of 9 planted faults of the mend caught at
                                     every bank count they apply to; 4
                                     equivalent ones run and are not counted
``make test-idle-flush``,            pass; 10 of 10 planted faults caught, and
``test-idle-flush-mutants``          ``end_before_pointer`` moves to the
                                     equivalent ones (its reason is in its
                                     patch: with the quiet count no write lands
                                     in the cycle of a later start)
sign-off benches                     the window run of seed 4 carries the rewrite
                                     case (``+rewrite``) and the idle run the
                                     flag, queue and credits cases (``+quiet``);
                                     ``make eco2-bench``: 12 of 12 runs, 70.6 s
==================================== =============================================

The bench cannot see the first quiet cycle, so the idle cases allow 128
cycles after the latest of the last flit, the flag store's departure and the
credits' return. A mend that started its count up to about 128 cycles late
would still pass them.

ECO stages
----------

Both ECO levels cover the idle-flush patch and the pending-sums patch against
the start's own netlist. At 850 MHz, synthesis built the line divider of the
new netlist in another structure, and the SAT sweep could not prove the next
state of 560 bank queue data registers (tag bits 54 to 67) equal within its
conflict limit. Copying their cones gave 1,225 cells added, 779 removed and
setup -240.0 ps at SS. Those registers now keep their routed cones
(``--keep-unproven``), and the equivalence of the routed netlist with the RTL
proves them.

========================================= ==================== ====================
Figure                                    ``rau_eco2``         ``rau_1ghz_eco``
========================================= ==================== ====================
start                                     release 1.2 final    release 1.3 final
registers taken (new)                     91 (41)              91 (41)
queue registers kept, unproven            560                  0
cone cells, copied                        1,677, 463           1,669, 459
routed nets read in place of cone cells   191                  212
scan links, mean / largest distance       9.0 / 54.4 um        4.9 / 30.0 um
chain lengths                             854 to 855           854 to 855
new cells legalized, largest step         525, 7.16 um         515, 10.42 um
nets routed, violations                   890, 0               902, 0
hold repair delay cells                   8                    1
cells added / removed / resized / moved   533 / 129 / 0 / 0    516 / 139 / 0 / 0
========================================= ==================== ====================

Flow timing of the extracted layouts (ps), before the ECO, after its stages
and after the hold repair:

============ ====== ======== ====== ======== ======== ====== ========
Level        Corner Setup,   Setup, Setup,   Hold,    Hold,  Hold,
                    start    ECO    repair   start    ECO    repair
============ ====== ======== ====== ======== ======== ====== ========
rau_eco2     SS     44.2     37.4   37.4     23.3     19.8   19.8
rau_eco2     FF     388.9    388.7  388.7    2.3      2.3    8.4
rau_1ghz_eco SS     14.4     14.4   14.4     24.8     21.1   24.7
rau_1ghz_eco FF     293.0    292.9  292.9    8.1      1.1    8.2
============ ====== ======== ====== ======== ======== ====== ========

Of the patches' own ends, the worst setup is 37.4 ps at ``remaining_q[6]``
at 850 MHz and 46.7 ps at ``remaining_q[13]`` at 1 GHz.

The derivative was laid out again by its own flow: 38,659 cells after
synthesis, setup +31.7 ps at SS after routing, then the clock slew stage and
the hold stage (below).

Clock slew
----------

The clock tree check now reads the slew at every pin of the tree in both
modes. On the final layouts (``make signoff``'s checks):

============== ======== ======== ======== ================================================
Macro          SS (ps)  TT (ps)  FF (ps)  Worst pin
============== ======== ======== ======== ================================================
rau_eco2       101.4    91.4     90.8     input of an SRAM clock buffer, leaf net of 204 um
rau_1ghz_eco   112.2    99.5     95.8     input of an SRAM clock buffer
rau_4bank      54.6     46.9     45.9     input of a leaf buffer
============== ======== ======== ======== ================================================

The derivative's flow gained a clock slew stage before its hold stage
(``flow_4bank/clock_slew.tcl``). Its four leaf nets over 55 ps (58.7 to
62.4 ps at SS) each gave the SRAM clock buffer at their far end a BUFx12f of
its own halfway from the driver. After it: no net over 55 ps, setup +35.9 ps,
hold at FF 1.7 ps, which the hold stage brought to 8.3 ps with 20 delay cells.

The same stage was tried on the two ECO macros' routed databases, whose trees
come from releases 1.1 and 1.3, and not taken:

================================================ =========== ==============
Attempt                                          rau_eco2    rau_1ghz_eco
================================================ =========== ==============
none (as delivered)                              101.6       112.3
far half of every slow net's loads behind a new  stopped on  75.7, hold at
buffer halfway                                   an overlap  FF -11.8 ps
                                                             (177 delay
                                                             cells)
SRAM clock buffers behind a new buffer next to   69.9        88.5
the driver, other drivers resized in place
SRAM clock buffers behind a new buffer halfway,  108.1       65.4
other drivers resized in place
drivers copied onto their input net, without     111.2,      167.0, 133.8
and with a check of that net's headroom          127.7
================================================ =========== ==============

Worst slew at SS in ps over the tree's nets, from the stage's own extraction.
The gated subtrees' root nets and long leaf nets have drivers with no room to
grow, splitting them skewed the registers behind them, and copies loaded the
clock gates and the root net. The release 1.6 whole run (section Whole run)
delivered the trees as they were, with the slew a listed miss.

Clock slew stage of the ECO levels
----------------------------------

The slow nets were read pin by pin on ``rau_eco2``'s final layout of the
whole run (driver, loads, positions, wire). Four nets were over 60 ps at SS:
three leaf nets whose far load is the buffer in front of an SRAM clock pin,
74 to 115 um of wire from a BUFx12f that also drives 7 to 9 clock gates and
two tree buffers (101.6, 97.9 and 77.4 ps at that buffer, 48.9 to 69.8 ps at
the driver's own output), and one level-4 net with a BUFx8 driver (62.1 ps).
``rau_1ghz_eco`` had three such leaf nets with two or three SRAM clock buffers
each (112.3, 103.9 and 88.4 ps, drivers at 72.7 to 76.8 ps) and seven gated
subtree roots at 60.9 to 65.3 ps. The edge is slow at the far loads because
of the wire, and at the drivers because the far loads and their wire hang on
them.

``flow_eco2/clock_slew.tcl`` runs on each level between the ECO's finish
stage and the hold stage. How each version fared on the whole run's ECO
databases, by the stage's own extraction (nets over 55 ps at SS, TT or FF
after three rounds, and the worst of them):

========================================== ======================== ========================
Version                                    rau_eco2                 rau_1ghz_eco
========================================== ======================== ========================
the derivative's stage as it is (repeater  8 nets, 108.1 ps: the    not run
halfway on the straight line)              point fell in an SRAM
repeater halfway on an L path checked at   0 nets, but far-load     3 nets, 62.8 ps; SRAM
its own point only; far loads' buffer a    buffers put in front of  pins up to +58.6 ps
fifth of the way from them                 repeaters: SRAM pin
                                           +52.9 ps
repeater halfway on a path round the SRAMs 3 nets, 75.4 ps; SRAM    3 nets, 65.1 ps; SRAM
on a 1 um grid with 2 um margins, which    pin +86.6 ps             pins up to +83.7 ps
closed the channels between the SRAMs
L path moved out of the SRAMs; far loads   2 nets, 110.1 ps at a    3 nets, 89.1 ps at a
in one cluster, repeaters never taken      repeater's input         repeater's input
repeater halfway on a path round the SRAMs 3 nets, 74.4 ps at a     3 nets, 72.5 ps at a
through the channels                       repeater's input         repeater's input
chain of repeaters, the first 20 um from   2 nets, 63.4 ps: far-    0 nets
the driver, the others 50 um apart         load buffers chained
far loads' buffer 20 um from the driver,   0 nets, setup 34.4 ps    1 net, 58.9 ps; clock
never taken again                                                   tree check: skew at SS
                                                                    94.7 ps
a chain for the SRAM clock buffers near    unchanged                1 net, 58.8 ps; skew at
the driver as well                                                  SS 74.8 ps
========================================== ======================== ========================

The repeater's input stayed slow for as long as it stood halfway: the driver
was already at 50 to 77 ps and half the wire came on top. Put 20 um from the
driver, the repeater takes the wire off the driver's net. On
``rau_1ghz_eco``, leaving the tag SRAM clock buffers of banks 0 and 1 on
driver nets that the stage made lighter brought their SRAM clock pins, the
earliest sinks, 20 and 26 ps earlier, so the skew rose past the limit; with
their own repeaters they stay within 6 ps of the start.

The last version is in the flow (commits 0e205a9, 3c669da). Built by ``make
eco2-layout`` and ``make 1ghz-eco-layout`` in the working checkout at commit
3c669da, from the whole run's ECO databases:

============================= ======================== ========================
Figure                        rau_eco2                 rau_1ghz_eco
============================= ======================== ========================
clock nets over 55 ps before  11                       12
buffers added, resized        15, 5                    28, 1
SRAM clock pins moved at SS   -11.9 to +33.7 ps        -5.6 to +45.6 ps
after the stage, flow timing  setup 34.4 ps, hold at   setup 14.4 ps, hold at
                              FF -8.6 ps               FF -2.8 ps
hold stage                    209 delay cells, hold    212 delay cells, hold
                              24.3 / 13.5 / 8.1 ps     25.7 / 15.4 / 8.0 ps
                              SS / TT / FF, setup      SS / TT / FF, setup
                              34.4 ps                  14.3 ps
ECO size against the start    749 added, 129 removed,  755 added, 139 removed,
                              5 resized, 0 moved       1 resized, 0 moved
clock tree check, insertion   279.9 / 211.0 / 173.1    279.5 / 205.7 / 165.0
SS / TT / FF (ps)
skew SS / TT / FF (ps)        74.5 / 57.9 / 49.9       74.8 / 53.5 / 42.3
SRAM lead SS / TT / FF (ps)   25.6 / 16.3 / 11.5       18.2 / 10.5 / 6.7
slew SS / TT / FF (ps), both  54.6 / 46.3 / 43.4       58.8 / 45.9 / 42.6
modes
============================= ======================== ========================

The flow's setup at SS before the stage was 37.4 ps on ``rau_eco2`` and
14.4 ps on ``rau_1ghz_eco``. Both clock tree checks pass in both modes.

The same checkout then ran both levels' own checks (``make eco2-checks`` and
``make 1ghz-eco-checks``: floorplan, views against flat timing, pins and pin
order against release 1.1's, flat pair timing, targets, scan shift and their
negative runs, equivalence of the routed netlist with the RTL, clock tree
check last), all passed, and their sign-off with ``--record`` on 5 jobs each,
beside the derivative pair's run in the whole run's clone::

   SIGNOFF PASS rau_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rau_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================= ======================== ========================
Figure                    rau_eco2 (01:33-02:32)   rau_1ghz_eco (01:57-03:14)
========================= ======================== ========================
setup at SS               +48.1 ps                 +21.7 ps
hold at SS / TT / FF      +22.0 / +14.2 / +5.8 ps  +24.5 / +14.3 / +5.6 ps
power at TT               55.8 mW                  65.3 mW
static drop               0.82% (5.7 mV)           0.82% (5.7 mV)
clock slew at TT, sinks   28.7 ps                  26.4 ps
mutants, control          30/30, 20/20             30/30, 20/20
lines, branches           100%, 99.5%              100%, 99.5%
RTL check on random       915 of 42,420 (911 bank  904 of 42,420 (bank
cycles                    queue data registers)    queue data registers)
ECO goals, added /        749 / 129 / 5 / 0,       749 / 139 / 1 / 0,
removed / resized /       1,704 nets               1,806 nets
moved
flat pair, shared edge    +643.3 ps setup at SS,   +521.8 ps setup at SS,
                          +53.7 ps hold at FF      +55.2 ps hold at FF
SLVT share                0%                       8.21% (4,791 of 58,370)
========================= ======================== ========================

Against the layouts before the stage, setup at SS moved from +51.6 to
+48.1 ps on ``rau_eco2`` and stayed at +21.7 ps on ``rau_1ghz_eco``; hold at
FF moved from +6.8 to +5.8 ps and from +6.7 to +5.6 ps, still past the 5 ps
planned. The flat pair window of ``rau_eco2`` narrows from -646 to +57 ps to
-643 to +53 ps.

The whole run's clone, moved to commit d4f2c87 (whose clock slew stage
differs from 3c669da's in comments only), rebuilt both levels from its own
ECO databases of the whole run (``make eco2-layout eco2-final``, ``make
1ghz-eco-layout 1ghz-eco-final``): the final DEFs have the digests of the
signed-off ones (``e86f7174...`` and ``e3afa7db...``, sha256). The GDS files
are equal once the dates in their library and structure header records
(BGNLIB, BGNSTR) are zeroed, and differ in those dates.

Whole run
---------

``make signoff`` on a clean clone of commit 7e7edc3 with an empty
``build/``, 13:33 until the work landed at 17:30 (15 cores, three lines of 5 jobs after the
layouts):

- lock: LOCK PASS (32 of 32 files); layouts 13:33:33 to 14:02:31 (29
  minutes), both chains one after the other within themselves;
  ``make signoff-frozen``: all three digests OK (release 1.2's ECO was
  rebuilt with the fixed netlist edit and came out byte for byte);
- the final DEFs equal those built in the working checkout (digests
  compared), where the target check and scan shift simulation of the ECO
  levels ran (below).

The verdicts, as printed::

   SIGNOFF PASS rau_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rau_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rau_pair_1ghz_eco (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

No check of any run in the whole run printed FAIL or ERROR. ``rau_eco2``'s
run was still in its
``equiv`` check, which compares the routed netlist with the resynthesized one
and had run 2.5 hours of SAT on the bank queues' line divider: the ECO keeps
release 1.2's divider cones, which the new synthesis built in another
structure. Its pair had not started. Its figures in the table come from a run
of slack, clocks, power, ir, frozen, goals and drc alone in the working
checkout (``build/signoff/rau_eco2.parts``), whose goals check failed only on
the bench and outline figures that such a run does not measure.

========================= ==================== ==================== ====================
Figure                    ``rau_eco2``         ``rau_1ghz_eco``     ``rau_4bank``
========================= ==================== ==================== ====================
setup at SS               +51.6 ps             +21.7 ps             +48.2 ps
hold at SS / TT / FF      +17.3 / +13.3 /      +21.7 / +15.6 /      +24.5 / +14.1 /
                          +6.8 ps              +6.7 ps              +2.5 ps
power at TT               55.7 mW              65.2 mW              44.7 mW
static drop               0.82%                0.82%                0.49%
clock slew at TT, sinks   28.7 ps              26.4 ps              29.8 ps
mutants, control          not reported         30/30, 20/20         30/30, 18/20
lines, branches           not reported         100%, 99.5%          100%, 99.5%
ECO cells added /         533 / 129 / 0 / 0,   516 / 139 / 0 / 0,   --
removed / resized /       1,210 nets           1,224 nets
moved, nets
========================= ==================== ==================== ====================

The one branch not covered on each level is the idle counter's saturation at
65,535 quiet cycles (``rau_flush.sv``, the else of the compare with
``16'hFFFF``), which no run reaches.

Own checks of the line (``make eco2-checks``, ``1ghz-eco-checks``,
``deriv-checks``), each with its negative run:

- routed netlists EQUIVALENT to the RTL with all patches (the equivalence
  checker, scan held off), all three;
- pins and pin order equal to release 1.1's (873 pins, 967 rows) on both
  ECO macros, and to release 1.4's on the derivative (871 signal pins);
- views: every port arc within 1.5, 1.0 and 0.5 ps of flat timing, the shared
  edge within 0.6, 0.7 and 0.6 ps;
- flat pair: shared edge +646.8 / +521.8 / +731.8 ps setup at SS and +57.6 /
  +55.2 / +52.8 ps hold at FF;
- clock tree: insertion and skew within limits on all three; slew over
  60 ps on both ECO macros (section Clock slew), so their check fails and the
  whole run ends with a failure;
- target check PASS (SLVT 0%, 8.24%, 0%) and scan shift of 16 chains with
  its negative run, the ECO levels' in the working checkout;
- the idle flush and pending-sums tests, their negative runs and both sets of
  planted faults.

Sign-off of ``rau_eco2`` against an ECO-built netlist
------------------------------------------------------

The undecided check was read from the whole run's files: the miter that
``equiv`` left for SAT (77 kB, after the sweeps at lower conflict limits) held
the next state of the bank queue data registers, whose cones the ECO keeps
from release 1.2 (``--keep-unproven``) and which the 850 MHz resynthesis
builds through another line divider. Sign-off's RTL check of the same run had
ended and rested 915 compare points on random cycles.

Commit ec8d7d8 gives ``rau_eco2``'s sign-off a synthesized netlist built as
an ECO (``make eco2-reference``): release 1.2's synthesized netlist, which
release 1.2's sign-off proved equal to its layout, with the cone edits of the
two patches computed against it by ``cone_reuse.py`` (same old and new
netlists, same ``--keep-unproven``) and applied by
``flow_eco2/reference.tcl``:

========================================= ====================
Figure                                    reference netlist
========================================= ====================
registers taken (new)                     91 (41)
queue registers kept, unproven            560
cone cells copied                         501 of 1,677
nets of the start read in their place     266
cells added / removed                     542 / 126
cells                                     50,115
========================================= ====================

The reference was first written in the whole run's clone by the commands of
the rule, typed out; ``make eco2-reference`` in the working checkout then
wrote the same file (compared with ``cmp``), in 18 minutes, nearly all of it
the SAT sweep of ``cone_reuse.py``. A run of ``size`` and ``equiv`` alone on
the whole run's layout passed in 31 and 51 s.

The whole sign-off then ran in the whole run's clone at ec8d7d8 (layouts and
their stamps unchanged since 7e7edc3), with 5 jobs, 18:36 to 19:20::

   SIGNOFF PASS rau_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- equiv: 466 of 466 outputs, 13,678 of 13,678 registers' next states,
  clocks and resets and 920 of 920 macro inputs proved equal to the
  synthesized netlist (502 s);
- rtl: 12,763 of 13,678 next states proved equal to the RTL, 0 differences
  in 64 random runs of 20,000 cycles; 915 of 42,420 compare points rest on
  those cycles (911 bank queue data registers, three of the divide stage's
  held bank bits, one adder register);
- setup +51.6 ps at SS; hold +17.3 / +13.3 / +6.8 ps at SS / TT / FF; 55.7 mW;
  0.82% (5.7 mV); clock slew at TT 28.7 ps at the sinks; mutants 30 of 30
  and 20 of 20; lines 100%, branches 99.5%; frozen: no change beyond the 129
  listed cells; goals 533 / 129 / 0 / 0 and 1,210 nets; DRC on 71 of 352
  windows.

The release bars (``signoff run ... --release``, as ``make release-eco2`` and
``release-1ghz-eco`` run them) then ran in the same clone with 4 jobs, on
``rau_eco2`` from 20:04 to 20:53 and on ``rau_1ghz_eco`` from 21:56 to
22:54, each comparing its figures with those recorded::

   SIGNOFF PASS rau_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rau_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``rau_4bank``'s and the pairs' release runs were not made.

Array checks after the whole run
--------------------------------

Both ran in the same clone, with 5 jobs each, beside ``rau_eco2``'s run and
each other: ``rau_pair_4bank`` from 18:07 (its whole-run run had been stopped
in its planted faults at landing), and ``rau_pair_eco2`` from 19:22, once
``rau_eco2``'s report said PASS::

   SIGNOFF OPEN rau_pair_eco2 (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record
   SIGNOFF FAIL rau_pair_4bank (not signed off): 27 passed; failed: faults, record; open: parasitics; not applicable: frozen, antenna, rebuilt, goals

==================== ==================== ====================
Figure               ``rau_pair_eco2``    ``rau_pair_4bank``
==================== ==================== ====================
setup at SS          +139.1 ps            +225.9 ps
hold at SS / TT / FF +64.5 / +41.8 /      +62.8 / +41.0 /
                     +26.4 ps             +27.4 ps
power at TT          111.7 mW             89.7 mW
static drop          0.12%                0.14%
planted faults       4 of 4 caught        none decided (below)
mutants, control     29/30, 19/20         30/30, 20/20
==================== ==================== ====================

``rau_pair_4bank`` failed on two checks that say nothing of the design. In
``faults``, the bench of every planted fault and of the clean copy hit the
60-minute compile time-out of the derivative's pair bench, with three
sign-off runs and a release run compiling beside it ("bench does not run
without the fault either"); release 1.4's run of the same bench caught all
five. In ``record``, the run had been started by hand without ``--record``,
so it compared its setup (+225.9 ps) with the figure recorded for release
1.5's layout (+286.1 ps); its rows in ``runs/signoff.csv`` are still release
1.5's.

A run of the planted faults alone (``--only faults``, 22:29 to 23:35, the
machine's load about five) timed out in the same way on all five faults:
single files of the bench compiled for over 50 minutes on one core, and the
command's patience of 3 gives the compile 60 minutes. The run was stopped
before its clean bench ended. ``signoff/rau_pair_4bank.toml`` sets patience
to 10 from commit 4c1af36; the pair's whole run with it and with
``--record`` is still to be made.

The parasitics row is the array checks' standing tool row: 272 of 2,668
loaded nets, the shared-edge nets that join by abutment, have no wire at the
pair level (``tb/pending``); ``make pair-flat-timing`` stands in.

Two mutants survived ``rau_pair_eco2``'s bench, as they had survived
``rau_pair_1ghz_eco``'s in the whole run (same draw): mutant 22, the
rounding-carry term of the adder, which the locked pair bench does not reach
(the derivative's own pair bench catches it, section Four-bank derivative of
the release notes of 1.4), and mutant 107, ``flush_again`` stuck at 0 as the
condition of ``flush_last`` in bank 1 of the east instance: a start that meets
a running pass then does not extend it. The pair's idle runs did not carry
the idle-restart and quiet cases that the macro benches carry. Planted by
hand into a copy of the patched RTL (bank 1 of the east instance only,
selected by its instance path), the fault passed the idle run as configured
(``+west=window +east=idle +seed=4 +every_bank``) and failed it with
``+restart +quiet`` added ("idle restart first: 1 of 37 lines still pending
373 cycles after the last flit"); the unmutated copy passed both idle runs
with ``+restart +quiet`` at 1,176 ps and 1,000 ps. The two five-bank pairs'
idle runs carry ``+restart +quiet`` from commit 08e4f0e; the
pair runs above ran before it.

With the new idle runs, ``signoff run signoff/rau_pair_eco2.toml --only
lock,design,bench`` in the working checkout passed: 15 of 15 bench items, 12
runs BENCH PASS, 802 s. The mutant draw and the full pair runs were not run
again.

Array checks of the layouts with the clock slew stage
-----------------------------------------------------

``rau_pair_eco2`` ran in the working checkout from 02:32, once
``rau_eco2``'s report of the same checkout said PASS, with 5 jobs and
``--record`` (its idle runs with ``+restart +quiet`` since 08e4f0e), beside
``rau_pair_1ghz_eco`` (from 03:14) and the derivative pair's run in the whole
run's clone (below)::

   SIGNOFF OPEN rau_pair_eco2 (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

Setup at SS +129.4 ps, hold +57.3 / +37.3 / +24.0 ps at SS / TT / FF,
111.8 mW, 0.12% (0.8 mV), planted faults 4 of 4 caught, mutants 29 of 30
(mutant 22, the adder's rounding-carry term, survives), control 20 of 20
(mutant 107, ``flush_again`` stuck at 0 in bank 1 of the east instance, is
caught by the idle run with ``restart,quiet``), lines and branches 100%. The parasitics row is the standing tool row.

``rau_pair_1ghz_eco`` on the grade's new layout, with ``--record``, from
03:14 to 05:59::

   SIGNOFF OPEN rau_pair_1ghz_eco (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

Setup at SS +73.9 ps, hold +65.7 / +41.5 / +26.8 ps, 131.0 mW, 0.14%
(1.0 mV), planted faults 4 of 4, mutants 29 of 30 (mutant 22 survives),
control 20 of 20.

``rau_pair_4bank``'s whole run with ``--record`` and patience 10, in the
whole run's clone at commit 2500c56 on the whole run's layouts, from 00:43
to 06:08::

   SIGNOFF OPEN rau_pair_4bank (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

Setup at SS +225.9 ps, hold +62.8 / +41.0 / +27.4 ps, 89.7 mW, 0.14%
(1.0 mV), mutants 30 of 30, control 20 of 20, and all five planted faults
caught (crossed credits, rounding carry, shared reset, shorted and reset
through bus). The faults check took 10,696 s: each fault's bench compiled
for about 90 minutes of one core beside two other pair runs, and the clean
bench after them for about as long; with the patience of 10 no compile timed
out. Its rows in ``runs/signoff.csv`` are now this run's.

The release bars (``make release-eco2``, 4 jobs) then ran on ``rau_eco2``'s
new layout in the working checkout, 06:13 to 07:15, comparing its figures
with those its sign-off recorded::

   SIGNOFF PASS rau_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- In the whole run, ``rau_eco2``'s sign-off had no verdict: its ``equiv``
  check against the resynthesized netlist was undecided when the work landed.
  It passed against the ECO-built netlist (section above). Sign-off's RTL
  check rests 915 (``rau_eco2``) and 904 (``rau_1ghz_eco``) compare points
  on random cycles; the equivalence checker proves both routed netlists equal
  to the RTL with all patches.
- In the whole run, ``rau_pair_eco2`` did not run and ``rau_pair_4bank``
  was in its planted faults at landing. After it, ``rau_pair_4bank`` ended
  SIGNOFF FAIL on its planted faults (compile time-outs under load) and its
  record (run without ``--record``); its run with patience 10 and
  ``--record`` (section Array checks of the layouts with the clock slew
  stage) ended SIGNOFF OPEN on the parasitics tool row alone.
- Mutant 22 (the adder's rounding-carry term) survives the locked five-bank
  pair bench; mutant 107 is caught by the pairs' idle runs since 08e4f0e in
  an own run, but the pairs' mutant draws have not run again.
- In the whole run, the clock slew of both ECO macros was over the limit
  (section Clock slew), so their clock tree check failed. The clock slew
  stage mends it (section Clock slew stage of the ECO levels); the layouts
  with it were built and signed off in the working checkout, not in a whole
  run on a clean clone.
- The derivative's hold at FF is +2.5 ps in sign-off, under the 5 ps planned
  (its hold stage reads 8.3 ps at FF in the flow's timing).
- In the whole run of 7e7edc3, the ECO levels' target check and scan shift
  simulation came after their failing clock tree check in one recipe and did
  not run; they passed on the same layouts in the working checkout, and the
  check order is mended in e86c367.
- The release bars ran on ``rau_eco2`` and ``rau_1ghz_eco`` alone, on their
  layouts before the clock slew stage, and on ``rau_eco2``'s layout with it;
  not on ``rau_1ghz_eco``'s layout with it or on ``rau_4bank``.
- The first layouts of the mend were built by hand in the working checkout
  before the whole run; the whole run rebuilt every layout from its commit
  and gave the same final DEFs.
