Release 1.3
===========

Release 1.3 adds the 1 GHz speed grade ``rau_1ghz`` and its array check
``rau_pair_1ghz`` (record ``speed_grade.rst``) to the frozen macro of release
1.1 and the ECO macro of release 1.2. This record holds the release's whole
run of all six levels and its release runs.

Whole run
---------

``make signoff`` ran once on a clean clone of commit 3d86c39, with an empty
``build/`` inside the clone, from 11:04:14 to 14:44:40 on 2026-12-25: 220
minutes, exit 0. Nothing in the checkout changed while it ran; ``--record``
wrote every figure of the six levels, and ``runs/signoff.csv`` came out equal
to the committed file, so every recorded figure repeated.

The run first built every layout, one stage after the other, in 20 minutes
(11:04 to 11:24): synthesis of both levels, the frozen flow to GDS and its
views, the pair, the ECO patch, its synthesis, cone comparison (14,189 of
14,191 points proved equal), ECO stages (554 nets routed again, 0
violations, 57,682 cells), views and pair, then the grade's synthesis
(49,715 cells), its flow with the hold repair stage on the routed database
(11 delay cells, 22 nets routed again; flow hold at FF -7.2 ps before, +8.1 ps
after, setup +14.4 ps), its views and its pair. Then the three lines ran side
by side, each sign-off run at 5 cores (``SIGNOFF_LINE_JOBS``):

========= ======================================== ===================== ==========
Line      Step                                     Time                  Minutes
========= ======================================== ===================== ==========
frozen    ``make signoff-frozen``                  11:24:17 to 11:24:27  0
frozen    ``rau``                                  11:24:31 to 12:33:07  69
frozen    ``rau_pair``                             12:33:23 to 13:46:47  73
frozen    the line                                 11:24:17 to 13:46:47  143
ECO       own checks (``make eco-checks``)         11:24:17 to 11:40:43  16
ECO       ``rau_eco``                              11:40:43 to 13:24:41  104
ECO       array latency and ``rau_pair_eco``       13:24:41 to 14:44:37  80
ECO       the line                                 11:24:17 to 14:44:37  200
grade     own checks of ``rau`` and the grade      11:24:17 to 11:55:25  31
grade     ``rau_1ghz``                             11:55:25 to 13:08:57  74
grade     ``rau_pair_1ghz``                        13:09:26 to 14:33:34  84
grade     the line                                 11:24:17 to 14:33:34  189
========= ======================================== ===================== ==========

The RTL check set each macro's time: 68 minutes on ``rau``, 104 on
``rau_eco`` and 74 on ``rau_1ghz``. The machine's memory in use, sampled
every 30 seconds, peaked at 43.1 GB at 12:04, while the grade's run was in
its first ten minutes and the two other macro runs in their timing checks;
it stayed under 38 GB from 12:06 on, and under 28 GB from 12:40 on. The
stagger of the lines kept the peak under the machine's 48 GB: the three
macro runs started 16 and 15 minutes apart.

The verdicts, as printed::

   build/rau/final/rau.def: OK
   build/eco/final/rau.def: OK
   SIGNOFF PASS rau: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rau_1ghz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rau_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rau_pair (not signed off): 27 passed; open: parasitics; not applicable: lock, frozen, antenna, rebuilt, goals, record
   SIGNOFF OPEN rau_pair_1ghz (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record
   SIGNOFF OPEN rau_pair_eco (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

The first two lines are ``make signoff-frozen``: release 1.1's final DEF and
release 1.2's ECO final DEF were rebuilt byte for byte from the sources.

The ``lock`` check was not applicable in the first four runs. The clone was
made outside the working area, where the sign-off command found no reference
lock to compare with ("nothing was compared"). At 12:53 the reference was
made reachable from the clone without changing the clone; ``signoff lock``
in the clone then printed ``LOCK PASS`` (0 of 29 locked files missing or
changed, 0 pending rows off the locked list), and the two runs that started
after it, ``rau_pair_1ghz`` and ``rau_pair_eco``, passed their ``lock``
check. ``rau``, ``rau_eco``, ``rau_1ghz`` and ``rau_pair`` did not compare
the lock in this run; their verdicts do not depend on it. The release runs
below ran from the same clone with the reference reachable.

Each pair is open on its 'tool:' row of ``tb/pending`` alone, tried again
in this run with sign-off command 1.6d: 272 of 2,668 loaded nets have no or
partial parasitics at SS, TT and FF (``middle_data\[0\]``,
``middle_data\[100\]`` ... in the report). Every other check of the three
pairs passed.

Figures of the three macros from their reports, equal to those recorded
before (``runs/signoff.csv`` unchanged):

============================ =================== =================== ===================
Figure                       ``rau``             ``rau_eco``         ``rau_1ghz``
============================ =================== =================== ===================
period                       1,176 ps            1,176 ps            1,000 ps
setup at SS                  +55.3 ps            +52.5 ps            +21.7 ps
hold at FF                   +1.8 ps             +1.7 ps             +7.2 ps
clock slew                   24.6 ps             24.6 ps             26.4 ps
static drop                  0.82%               0.82%               0.82%
power at TT, workload        55.6 mW             55.6 mW             65.1 mW
lines, branches              100%, 99.5%         100%, 99.5%         100%, 99.5%
mutants, control             30/30, 20/20        30/30, 20/20        30/30, 20/20
RTL compare points on        921 of 42,261       1,185 of 42,297     920 of 42,297
random cycles
DRC windows read             71 of 352           71 of 352           71 of 352
============================ =================== =================== ===================

The pairs: ``rau_pair`` setup +234.4 ps, hold +26.5 ps, 111.5 mW;
``rau_pair_eco`` +234.4 ps, +26.5 ps, 111.6 mW; ``rau_pair_1ghz`` +141.6 ps,
+26.6 ps, 130.6 mW. The mutant check of ``rau_pair`` caught 30 of 30; those
of ``rau_pair_eco`` and ``rau_pair_1ghz`` caught 29 of 30, above their bar of
85%, with the same survivor on the same patched RTL: 22, ``stage_sum[2]``
inverted in the all-ones term of the rounding carry of one adder of
``u_east`` (``speed_grade.rst``, section Sign-off). The pair's bench is
locked, so it stays listed.

The own checks between the runs passed, each with its negative run:

============================== =================== =================== ===================
Check                          ``rau``             ``rau_eco``         ``rau_1ghz``
============================== =================== =================== ===================
floorplan and keep-outs        0 faults            0 faults            0 faults
targets                        53.95% start,       53.95% start,       53.83% start,
                               0% SLVT             0% SLVT             8.27% SLVT
clock tree, SS                 270.8 / 73.6 ps     270.9 / 73.6 ps     267.3 / 63.3 ps
clock tree, FF                 172.0 / 49.4 ps     172.0 / 49.4 ps     158.0 / 38.7 ps
views against flat timing      within 1.5 ps       within 1.5 ps       within 1.0 ps
shared edge, views against     within 0.6 ps       within 0.6 ps       within 0.7 ps
flat timing
pair, flat, shared edge        +646.9 ps SS,       +646.9 ps SS,       +521.8 ps SS,
                               +57.6 ps FF         +57.6 ps FF         +55.2 ps FF
scan shift                     16 chains,          16 chains,          16 chains,
                               1,364 cycles        1,365 cycles        1,365 cycles
pins and pin order against     --                  873 pins, 967       873 pins, 967
release 1.1                                        rows, 0 differences rows, 0 differences
netlist against patched RTL    --                  equivalent          equivalent
latency, rate, four-state      pass                --                  --
three and four banks,          --                  pass, pass          --
overflow term
============================== =================== =================== ===================

Release runs
------------

``make release`` ran level by level from the same clone and the whole run's
layouts, at commit 3d86c39, after the whole run had ended and with the
reference lock reachable, each level with ``make release-LEVEL
SIGNOFF_JOBS=5``:

================== ===================== ======= ==================================================================
Level              Time                  Minutes Verdict
================== ===================== ======= ==================================================================
``rau``            14:44:59 to 15:57:49  73      ``SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``rau_eco``        15:00:00 to 16:54:57  115     ``SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``rau_1ghz``       15:15:00 to 16:37:16  82      ``SIGNOFF PASS rau_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``rau_pair``       15:30:01 to 15:53:44  23      killed by the kernel's out-of-memory killer (see below)
``rau_pair``       16:09:24 to 17:29:21  80      ``SIGNOFF FAIL rau_pair (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, goals``
``rau_pair_eco``   15:45:02 to 17:30:00  105     ``SIGNOFF FAIL rau_pair_eco (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, goals``
``rau_pair_1ghz``  16:37:57 to 18:14:27  97      ``SIGNOFF FAIL rau_pair_1ghz (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, goals``
================== ===================== ======= ==================================================================

Each macro passed ``lock`` (0 of 29 locked files changed) and ``record``
(17 of 17 items: each of the 15 figures equal to the whole run's record). The RTL check
took 73, 115 and 82 minutes. Under the release bars the pending 'tool:' row
counts as a failure, so each pair fails on the parasitics of its abutted
edge, every other check passing, ``lock``, ``record`` (20 of 20 items, 18 figures)
and the four planted array faults among them. The mutant checks of
``rau_pair_eco`` and ``rau_pair_1ghz`` left survivor 22 again (29 of 30,
bar 85%).

The first schedule started a run every 15 minutes while less than 22 GB (a
macro) or 30 GB (a pair) were in use. With three macro runs in their RTL
checks (about 7.5 GB each) and two pair runs under way, memory in use reached
45.6 GB at 15:53:18, and the kernel's out-of-memory killer ended one process
of the first ``rau_pair`` run (8.4 GB) at 15:53:44. No other run lost a
process; each of them ended with its own verdict above. The pairs that were
still to start then ran one at a time, once the macro run before them had
ended and less than 25 GB were in use, and ``rau_pair`` was run again from
the start. Five release runs at once were too many for the machine's
48 GB; three, as in ``make signoff``, were not.

Not run or open
---------------

- The parasitics 'tool:' row of the three pairs; ``make pair-flat-timing``
  stands in on each macro.
- Survivor 22 of the pair bench on the patched RTL.
- The lock comparison inside four of the whole run's six runs (above).
- Compare points of the RTL check on random cycles, DRC read on 71 of 352
  windows of each macro, and SRAM figures from typical-only views.
