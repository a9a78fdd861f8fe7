ECO exceptions
==============

Release 1.2 adds status register 5 (arithmetic exceptions) to the routed
macro of release 1.1 as a functional ECO. The frozen design was not edited:
``make`` still builds release 1.1's routed database, whose final DEF is
checked against release 1.1's by its SHA-256 (``make signoff-frozen``:
``build/rau/final/rau.def: OK`` on this machine's build, no flow stage
rebuilt). The change is the patch ``eco/exceptions.patch`` (RTL and
testbench), applied by ``make`` to a copy in ``build/eco/src``.

Plan and review
---------------

The plan (interface manual, section Arithmetic exceptions, and the block
specification, section Exception status ECO) was reviewed from the
requirements, the change request and the plan alone. The RTL part of the
patch had been drafted beside the plan, before the review ended. The review
found 16 faults, entered as DR-23 to DR-38 with their covers. Two changed the
design: the overflow term at exponent 253 can never be true (the largest such
value doubled is exactly the largest finite value, so its mutants could not be
caught) and was removed, and the order of repair, route and extraction in the
ECO steps was fixed. The others changed the wording of the manual and the
specification or the frozen table. The testbench writer found one more
(DR-39, two readings of a held status read).

The overflow term is proved against the adder's own packed sum for every
operand pair by a two-cycle induction (``make eco-overflow-proof``, about one
second), and the copy with the term at exponent 253 fails it
(``make eco-overflow-proof-negative``, ``failed assertion ...
overflow_proof.sv:38``).

Testbench
---------

The tests were written from the interface manual by someone other than the
RTL's author, and observe the ports only. The sign-off command allows twelve
bench runs, so the ECO's bench (``designs/rau_eco.json``) runs the two mixed
seeds of release 1.1 as one run of seed 1 with two rounds, and adds the
exceptions run; release 1.1's bench is unchanged. The design check also
refuses a parameter set on the design by the bench, so the runs at three and
four banks use a second top, ``rau_banks_tb`` (``make eco-banks``). Against
the frozen RTL the exceptions test fails at cycle 37 ("missing bits 01 that
were due in this reply", ``make eco-banks-negative``). Hand-made breaks of the
patched RTL were each caught (a clear that drops a same-cycle exception,
exceptions a cycle early or late, a bank left out of the OR, a reset that
does not clear, a shorter flag settle count at cycle 264, a skip that does not
restart the backlog count at 47 cycles), except dropping ``!stage_infinite``
from the overflow term, which is equivalent since an infinite operand never
has exponent 254. Mutant draws of the sign-off command on the patched design
and bench (default, and seeds 2 to 4) pass their bars, with every mutant
drawn in the new logic caught.

Mutant draws 8 and 9
--------------------

The draws of release 1.1 whose survivors led to the two new statements of
the manual were repeated on the patched design and bench with ``signoff run
signoff/rau_eco.toml --only mutants --seed N -j 3`` (seed 9 in 7 minutes,
seed 8 in 10). Mutant numbers follow the patched design, so they differ from
release 1.1's.

======= ================================================================== ============== ==============
Draw    Mutant                                                             Bench of       Bench of
                                                                           1529b1d        062a527
======= ================================================================== ============== ==============
9       20 (all) ``settle_q == 0`` stuck at 1, flag flush                  caught (flags) caught
8       110 (control) ``!aging_blocked`` stuck at 1 in bank 1's aging      survives       caught
        request                                                                           (window)
8       11 (all) bank 3's A2 clock gate enable stuck at 1                  survives       survives
8       94 (control) ``adds_accepted`` bit 25 stuck at 0                   survives       survives
8       97 (control) ``!grant_found`` stuck at 1, egress grant             survives       survives
======= ================================================================== ============== ==============

Draw 9 caught all 30 and all 20. Draw 8 passed its bars with the first
bench (29 of 30, 17 of 20), but mutant 110 survived. The skip test of the
bench checks one bank per window run (banks 4 and 0), and the mutant sits in
bank 1 only. The mutant drops the skip of a set that the previous cycle's
operation holds, so the backlog count is not restarted there, and a forced
visit then costs the add-store stream a cycle. Commit 062a527 adds a rate
check to both window runs and to the skip test of ``make eco-banks``: in
every bank, add-stores walk the 256 sets in order as fast as the bank takes
them, and the count taken in 1,024 cycles with aging on may fall at most two
short of the count with aging off. The patched RTL gives 512 and 512 in
every bank at 3, 4 and 5 banks; the mutant gives 493 to 496, and a copy of
the patched RTL with the line changed by hand in bank 1 fails the window runs
of seeds 4 and 10 and the four-bank run. With that bench, draw 8 catches 110
(29 of 30 and 18 of 20 in all), and the default draw still catches 30 of 30
and 20 of 20.

Three survivors of draw 8 stay. Mutant 11 keeps the A2 stage's clock gate of
bank 3 open, so its registers also load in cycles without an operation;
every reader of those registers is qualified by the stage's valid bit, and
only the power changes. Mutants 94 and 97 have the reasons of release 1.1
(more than 33 million add-stores before bit 25 turns, and a grant order that
the manual leaves free).

Netlist edit
------------

Resynthesis of the patched copy with the release's settings gave 49,699 cells
against 50,114, and changed the structure of 8,281 register cones and 67
clock-gate enables, so a structural comparison would have taken most of the
block. The cones are compared by function over matched registers, ports and
macro pins instead: random patterns, then a SAT sweep of a miter. 14,189 of
14,191 compare points were proved equal; the other two, and the new
registers, are taken::

   cone_diff: take u_config.reply_value_q[0]$_DFFE_PP_: next state changed, not proven equal by SAT
   cone_diff: take u_config.reply_value_q[1]$_DFFE_PP_: next state changed, not proven equal by SAT
   cone_diff: 14 registers (12 new), 0 outputs, 209 cells to copy

The patterns alone left the read-mux registers equal, since no random
pattern decodes a read of register 5; the SAT sweep separates them.

Scan links
----------

The first layout linked each new flip-flop into the link of the nearest
chained flip-flop on its own clock tree. Its floorplan check failed on the
chain balance::

   FAIL: chain lengths range from 851 to 856
   scan: 16 chains of 851-852-855-856 flops

The links now take the nearest flip-flop of a shortest chain on the same
clock tree. Chain 4 has no flip-flop on the ungated tree near enough to be
chosen first, so one new flip-flop takes its scan input from a gated leaf.
That hop missed hold by 24.8 ps at SS and 23.8 ps at FF in a trial, and now
passes through one delay cell (``eco_hold_0``, HB4xp67)::

   eco: g_bank[3].u_bank.exception_q[0]$_DFF_P_ takes its scan input from another clock leaf, through eco_hold_0
   scan: 16 chains of 852-853 flops
   floorplan check: PASS, 0 faults

Layout
------

``make eco-layout THREADS=8`` runs the stages in about a minute and a half
from release 1.1's database (``build/eco/phys``). ``images/rau_eco_routed.png``
is drawn from the ECO's final DEF by the release's picture script.

=================================== ============ ============
Figure                              Trial         Final
=================================== ============ ============
cells added                         221           222
cells removed                       6             6
cells resized, moved                0, 0          0, 0
nets routed again (existing)        365           387
new nets                            221           222
detailed-route violations           0             0
antenna violations                  0             0
new cells' legalization step        0.55 um mean  0.64 um mean
=================================== ============ ============

Timing from the ECO's own extraction with the flow's constraints (worst of
all endpoints):

====== ====== ============== ============= ============= =============
Mode   Corner Setup before   Setup after   Hold before   Hold after
====== ====== ============== ============= ============= =============
func   SS     +45.0 ps       +44.2 ps      +23.4 ps      +23.3 ps
func   FF     +389.1 ps      +388.9 ps     +2.4 ps       +2.3 ps
shift  SS     +5,588.7 ps    +5,588.2 ps   +23.4 ps      +23.3 ps
shift  FF     +5,761.3 ps    +5,761.0 ps   +2.4 ps       +2.3 ps
====== ====== ============== ============= ============= =============

On the 37 endpoints of the patch the worst setup slack is +557.9 ps and the
worst hold +14.3 ps, so no repair stage was needed or written.

Own checks on the ECO layout
----------------------------

``make eco-checks`` runs the release's own checks through the release's
rules on the ECO layout (``build/eco``):

- floorplan and scan check: PASS, 16 chains of 852 and 853 flip-flops;
- clock tree: PASS, 13,647 sinks; SS 270.9 / 73.6 ps, TT 207.2 / 56.7 ps,
  FF 172.0 / 49.4 ps insertion and skew (release 1.1: 270.8 / 73.6,
  207.1 / 56.8, 172.0 / 49.4);
- equivalence of the ECO netlist with the patched RTL, scan held off:
  EQUIVALENT (exit 0);
- abstract pins and pin order against release 1.1's: ``pins: PASS 873 pins
  and 967 pin-order rows compared, 0 differences``, and a copy with one pin
  moved is rejected;
- the patched bench at three and four banks (exceptions, flag-store exit,
  backlog restart) passes, and fails on the frozen RTL.

Sign-off of the ECO macro
-------------------------

``signoff run signoff/rau_eco.toml -j 12 --record`` ran on the ECO layout of
commit ca8205f with the patch of commit 1529b1d (testbench included), on
this machine's build, from 21:14 to 22:47::

   PASS  frozen       6 of 6 items passed, 488 s
           note: placement: frozen.except allows 6 changes
   PASS  slack        36 of 36 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 5550 s
           note: not a full proof: 1185 of 42297 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... power_mw=55.625 period_ns=1.176 setup_slack_ns=0.052456 hold_slack_ns=0.001733 ...
   SIGNOFF PASS rau_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================= ================= =================
Figure                        ``rau`` 1.1        ``rau_eco`` 1.2
============================= ================= =================
setup, SS                     +55.3 ps          +52.5 ps
hold, FF                      +1.8 ps           +1.7 ps
hold, SS                      +23.0 ps          +23.2 ps
placed cells                  57,466            57,682
registers                     13,625            13,637
power, TT                     55.6 mW           55.6 mW
static drop                   0.82%             0.82%
DRC, LVS                      pass              pass
RTL points on random cycles   921 of 42,261     1,185 of 42,297
cells added, removed          --                222, 6
cells resized, moved          --                0, 0
nets routed again             --                615
============================= ================= =================

Two earlier runs were stopped: one on the unbalanced first layout, after
every check up to ``ir`` had passed, and one that started before the
testbench joined the patch. A third start was stopped at once because the
ECO's GDS had not been rebuilt after the layout changed (the sub-make took
the layout files as old). The ECO make rules now remove what the sub-make
builds by date from them whenever they change.

Array check of two ECO macros
-----------------------------

``signoff run signoff/rau_pair_eco.toml -j 8 --record`` started at 21:48,
while ``rau_eco`` was still in its RTL check, and read the macro's report for
its power, drop and levels checks before that report existed::

   ERROR power        0 of 1 items passed, 911 s
           error run: macro.report: there is no file build/signoff/rau_eco.full/report.json
   FAIL  parasitics   0 of 3 items passed, 73 s
           fail SS: 272 of 2668 loaded nets have no or partial parasitics (unrouted or open?): middle_data\[0\], ...
   PASS  drc          3 of 3 items passed, 3498 s
   PASS  faults       4 of 4 items passed, 822 s
   SIGNOFF FAIL rau_pair_eco (not signed off): 25 passed; failed: power, ir, parasitics, levels

After ``rau_eco`` passed, the three checks ran again alone::

   PASS  power        3 of 3 items passed, 406 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=111.56

The whole run, which ended after this one, wrote the recorded figures again
without the pair's power, so ``power_mw`` of ``rau_pair_eco`` was put back
into ``runs/signoff.csv`` by hand from this run's report (111.556 mW).

The parasitics failure is the 'tool:' row of ``rau_pair`` (the abutted nets
carry no wire at the pair level); its row for ``rau_pair_eco`` was added to
``tb/pending`` while the first run was under way. Setup +234.4 ps at SS and
hold +26.5 ps at FF with the ECO macro's views, as for release 1.1. Flat
timing of the pair on the ECO macros (``make eco-checks``): shared edge
+646.9 ps setup at SS, +57.6 ps hold at FF.

Whole run
---------

``make signoff`` ran once on a clean clone of commit 8ac9c4e with an empty
``build/`` (a link to an empty folder), from 23:21 on 2026-12-24 to 03:13 on
2026-12-25, 232 minutes, and ended with exit 0. It first built every layout
one stage after the other (13 minutes): synthesis of both levels, the
frozen flow to GDS and its views, the pair, the patch and its synthesis, the
ECO stages, the ECO views and the ECO pair. The ECO stages gave the figures
of the layout above again (14,189 of 14,191 cone points proved equal, 554
nets routed, 0 violations, 57,682 cells). Then the frozen line (``rau``, its
own checks, ``rau_pair``) and the ECO line (``rau_eco``, its own checks,
``rau_pair_eco``) ran side by side, each sign-off run at 7 cores::

   build/rau/final/rau.def: OK
   SIGNOFF PASS rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rau_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rau_pair (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record
   SIGNOFF OPEN rau_pair_eco (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

The first line is ``make signoff-frozen``: the final DEF that the frozen flow
rebuilt from the RTL is release 1.1's, byte for byte. The RTL check took 78
minutes on ``rau`` and 109 on ``rau_eco``, and left 921 and 1,185 compare
points on random cycles. Every recorded figure came out as before, so
``--record`` left ``runs/signoff.csv`` unchanged. The one open item of both
pairs is their 'tool:' row of ``tb/pending``. The same check, run alone on
this machine's build with sign-off command 1.6d before the whole run, was
still open (272 of 2,668 nets without parasitics at SS, TT and FF).

The own checks between the runs passed with their negative runs, on both
macros:

============================== ============================== ==============================
Check                          ``rau``                        ``rau_eco``
============================== ============================== ==============================
floorplan and keep-outs        PASS, 0 faults                 PASS, 0 faults
targets                        53.95% start, 0% SLVT          53.95% start, 0% SLVT
clock tree, SS                 270.8 / 73.6 ps                270.9 / 73.6 ps
views against flat timing      within 1.5 ps                  within 1.5 ps
pair, flat, shared edge        +646.9 ps SS, +57.6 ps FF      +646.9 ps SS, +57.6 ps FF
scan shift                     16 chains, 1,364 cycles        16 chains, 1,365 cycles
pins and pin order             --                             873 pins, 967 rows, 0 differences
netlist against patched RTL    --                             equivalent
three and four banks           --                             pass
overflow term                  --                             proved; 253 rejected
============================== ============================== ==============================

Peak memory of the machine was 40.1 GB with both lines and two release runs
under way.

Release runs
------------

``make release`` ran level by level on the layouts of the whole run, each
level once its own sign-off had recorded its figures, beside the runs still
under way (``make release-rau``, ``release-pair``, ``release-eco``,
``release-pair-eco``):

================ =========== ============== ================================================================
Level            Commit      Time           Verdict
================ =========== ============== ================================================================
``rau``          8ac9c4e     01:00 to 02:30 ``SIGNOFF PASS rau: 29 passed``
``rau_pair``     8ac9c4e     02:25 to 04:00 ``SIGNOFF FAIL rau_pair: 29 passed; failed: parasitics``
``rau_eco``      062a527     01:41 to 04:07 ``SIGNOFF PASS rau_eco: 30 passed``
``rau_pair_eco`` 062a527     03:14 to 04:54 ``SIGNOFF FAIL rau_pair_eco: 29 passed; failed: parasitics``
================ =========== ============== ================================================================

The checkout of ``rau_pair``'s release run was brought from 8ac9c4e to
062a527 at 03:13, while that run was under way; the two commits differ only
in the ECO patch, which release 1.1's pair does not read. Each record check
passed (17 figures for the macros, 20 for ``rau_pair``):
the release of ``rau_pair`` now ran after the pair's figures were recorded.
Under the release bars the pending 'tool:' row counts as a failure, so the
pairs fail on the parasitics of the abutted edge alone, as expected.

The release runs of the ECO levels read the testbench of commit 062a527,
whose only change from 8ac9c4e is the rate check in the patch. The run of
``rau_eco`` was made in a second clean clone of that commit, with the
patched copy made there by ``make eco-source`` and with the resynthesized
netlist, the final DEF and GDS of the ECO and release 1.1's final DEF copied
from the whole run's build (SHA-256 checked; the patched RTL is the same
file for file). That of ``rau_pair_eco`` ran in the whole run's checkout
after it was brought to 062a527 and its patched copy made again. The bench,
mutants (default draw), coverage and gate-level simulation of ``rau_eco``
therefore include the rate check. The RTL check took 145 minutes there at a
lower priority.

Not run or open
---------------

- The 'tool:' row of both pairs (parasitics of the abutted shared edge).
- Hold at FF has 1.7 ps of margin on ``rau_eco``.
- The DRC deck reads 71 of the 352 windows of each macro in a run.
