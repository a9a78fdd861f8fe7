Release notes
=============

Release 1.7
-----------

Release 1.7 mends a flag store latency fault of release 1.6 (design review
DR-89). Once a flag store had left, the quiet cycles after it let the idle
period fall due and start a pass over the block that the flag store had just
swept clean, and a second flag store that met the pass waited for it, up to
518 cycles after its flit instead of 265. A configuration write or a status
read over a clean block started the same pass. An idle period now starts a
pass only while a bank holds a dirty line, so a flag store into an idle block
with no dirty line leaves in cycle 265 at every idle flush count. A flag store
still meets a pass that an idle period started over dirty lines, and waits
for it. No sum was lost.

The mend is delivered in the same three macros, with the same cells, pins,
pin order and outlines:

- ``rau_eco2``: the idle-flush, pending-sums and clean-idle patches as a
  functional ECO on release 1.2's routed macro, five banks at 850 MHz, with
  the clock slew stage and the hold stage after it;
- ``rau_1ghz_eco``: the same ECO on release 1.3's routed 1 GHz grade;
- ``rau_4bank``: the four-bank derivative laid out again from the RTL with all
  four patches, with its clock slew stage before its hold stage.

The macros of release 1.6 are superseded.

Changes since 1.6
~~~~~~~~~~~~~~~~~

- ``eco/clean_idle.patch`` after the pending-sums patch: the sequencer's idle
  start is qualified by the OR of the banks' ``dirty_any`` flags.
- ``eco/clean_idle_tb.patch``: the bench program ``flag_idle`` (flag stores
  into a clean idle block across the pass, after an idle flush, after a
  configuration write or a status read, in a pass over a clean block, and
  behind add-stores at counts 0 to 100), carried by the sign-off benches'
  flags run as a short subset (``+flag_idle``); ``make test-clean-idle``, its
  negative run on the release 1.6 function and six planted faults of the
  mend (``make test-clean-idle-mutants``, one of them equivalent). The
  idle-flush mutants are judged by ``flag_idle`` as well as ``idle_restart``.
- The ECO of both five-bank macros copies the AND trees over every bank's
  inverted dirty flags (292 and 366 cells), which the routed logic builds in
  another grouping; they load up to 1,280 dirty-flag nets, and the goal on
  nets rerouted is raised from 3,000 to 4,500 to count them.
- The interface manual (sections Flag stores and Idle flush), the
  specification (section Idle flush ECO), the design review and the
  integration notes describe the mended function and give the new layouts'
  clock tree figures and neighbour windows.

Figures
~~~~~~~

The three macros laid out again and signed off with ``--record`` in the
working checkout (run record Clean idle block): ``rau_4bank`` at commit
534bdf3, both ECO macros at commit 534f085; the array checks (with
``--record``) and the macros' release bars after them, at commit 964809e:

================== ===================== ===================== =====================
Figure             ``rau_eco2``          ``rau_1ghz_eco``      ``rau_4bank``
================== ===================== ===================== =====================
verdict            SIGNOFF PASS, 29      SIGNOFF PASS, 29      SIGNOFF PASS, 28
                   passed                passed                passed
setup at SS        +48.1 ps              +21.7 ps              +54.0 ps
hold at FF         +5.8 ps               +5.7 ps               +5.6 ps
clock slew, tree   54.6 ps at SS         58.8 ps at SS         59.9 ps at SS
clock skew at SS   74.5 ps               74.6 ps               66.6 ps
power at TT        55.8 mW               65.3 mW               44.7 mW
static drop        0.82%                 0.82%                 0.49%
ECO size           1,033 / 145 / 5 / 0   1,117 / 147 / 1 / 0   --
nets rerouted      3,065                 3,691                 --
neighbour window   -643 to +53 ps        -521 to +55 ps        -722 to +52 ps
array check        SIGNOFF OPEN, 28      SIGNOFF OPEN, 28      SIGNOFF OPEN, 28
                   passed, parasitics    passed, parasitics    passed, parasitics
                   (tool row)            (tool row)            (tool row)
pair setup at SS   +120.7 ps             +85.4 ps              +247.0 ps
pair hold at FF    +24.0 ps              +26.8 ps              +28.8 ps
pair power at TT   111.9 mW              131.0 mW              89.7 mW
release bars       SIGNOFF PASS, 30      SIGNOFF PASS, 30      SIGNOFF PASS, 29
                   passed                passed                passed
================== ===================== ===================== =====================

Open
~~~~

- The array checks end SIGNOFF OPEN on their parasitics tool rows alone
  (272 of 2,668 nets, the shared edge's nets, which join by abutment; tried
  again in each run); flat timing of each pair stands in and passed.
- Mutant 22, the adder's rounding-carry term, survives both five-bank pair
  benches; control mutant 97 (the idle fired flag stuck at 0) survives the
  derivative's pair bench, and the project's own bench catches it.
- The pairs' release bars were not run, since the tool rows stand.
- The ECO's copied dirty-flag trees (292 and 366 cells).

Release 1.6
-----------

Release 1.6 mends four ways in which the function of release 1.5 left
combined sums pending for good under legal input, and measures the
specification's clock slew limit at SS, TT and FF (design review DR-83 to
DR-88):

- a window written again within its period restarted the epoch period, so
  writes more often than once a window stopped aging; a window write now keeps
  the running period, or shortens it to a smaller window;
- the idle count ran from the last ingress flit, so add-stores held behind a
  flag store, behind same-address add-stores in a bank queue, or waiting for
  eviction room while egress credits were withheld, were written behind the
  flush pass and stayed pending; the count now runs over quiet cycles only,
  after every add-store of the earlier flits has been written, and no idle
  period falls due during a flag store, which leaves in cycle 265 at every
  idle count;
- the project's clock tree check reads the slew at every pin of the tree in
  both modes and fails over the limit, and ``make signoff`` fails with it;
  the two ECO macros, whose trees were over it, gain a clock slew stage
  before their hold stage.

The mend is delivered in the same three macros as release 1.5, with the same
cells, pins, pin order and outlines:

- ``rau_eco2``: the idle-flush and pending-sums patches as a functional ECO on
  release 1.2's routed macro, five banks at 850 MHz, with a clock slew stage
  and a hold stage after it;
- ``rau_1ghz_eco``: the same ECO on release 1.3's routed 1 GHz grade;
- ``rau_4bank``: the four-bank derivative laid out again from the RTL with all
  three patches, with a clock slew stage before its hold stage.

The macros of release 1.5 carry the four faults and are superseded. The ECO
macros' trees are those of their starts with the repeaters and buffers that
the clock slew stage adds, so the clock arrival at the SRAM clock pins and
behind some gated subtrees moves; the timing models carry it.

Changes since 1.5
~~~~~~~~~~~~~~~~~

- ``eco/pending_sums.patch`` after the idle-flush patch: ``adds_written`` of
  each bank and the divide stage's ``lane_empty`` make the quiet term of the
  idle count; the epoch counter compares the window register with what
  remains a cycle after the write.
- ``eco/pending_sums_tb.patch``: the bench program ``pending_sums`` (cases
  rewrite, flag, queue, credits), carried by the sign-off benches in the
  window run (``+rewrite``) and the idle run (``+quiet``);
  ``make test-pending-sums``, its negative run on the release 1.5 function and
  13 planted faults of the mend (``make test-pending-sums-mutants``).
- The ECO stages: a net queued twice is no longer destroyed twice, and the
  bank queues' data registers keep their routed cones where the SAT sweep
  cannot prove the resynthesized line divider equal; the equivalence of the
  routed netlist with the RTL proves them. The ECO goals follow the larger
  patch.
- ``rau_eco2``'s sign-off compares its routed netlist with a synthesized
  netlist built as an ECO: release 1.2's synthesized netlist with the cone
  edits of the two patches (``make eco2-reference``), since the routed
  netlist keeps release 1.2's line divider cones and 2.5 hours of SAT against
  the resynthesized divider decided nothing.
- The clock tree check reads the slew at every pin in the functional and
  shift modes; the derivative's flow gains a clock slew stage.
- The ECO levels gain a clock slew stage of their own
  (``flow_eco2/clock_slew.tcl``) between the ECO's finish stage and the hold
  stage: each SRAM clock buffer on a slow clock net gets a chain of repeaters
  along the shortest path round the SRAMs, the first 20 um from the driver,
  and other slow nets a larger driver in place or a buffer near the driver for
  their farthest loads. It adds 15 buffers and resizes 5 on ``rau_eco2``,
  adds 28 and resizes 1 on ``rau_1ghz_eco``, and moves nothing.
- ``make signoff`` runs each line past a failed step, and its two layout
  chains build their goals in order, which an empty ``build/`` needs.
- The interface manual, the specification (section Idle flush ECO), the
  design review and the integration notes describe the mended function and
  give each delivered macro's clock tree figures and neighbour window.

Figures
~~~~~~~

``rau_4bank`` from the whole run, ``make signoff`` on a clean clone of commit
7e7edc3 with an empty ``build/`` (run record Pending sums); the two ECO
macros laid out again with the clock slew stage and signed off with
``--record`` in the working checkout at commit 3c669da (same run record,
section Clock slew stage of the ECO levels); the array checks of all three
with ``--record`` after them:

================== ===================== ===================== =====================
Figure             ``rau_eco2``          ``rau_1ghz_eco``      ``rau_4bank``
================== ===================== ===================== =====================
verdict            SIGNOFF PASS, 29      SIGNOFF PASS, 29      SIGNOFF PASS, 28
                   passed                passed                passed
setup at SS        +48.1 ps              +21.7 ps              +48.2 ps
hold at FF         +5.8 ps               +5.6 ps               +2.5 ps
clock slew, tree   54.6 ps at SS         58.8 ps at SS         54.6 ps at SS
clock skew at SS   74.5 ps               74.8 ps               63.5 ps
power at TT        55.8 mW               65.3 mW               44.7 mW
static drop        0.82%                 0.82%                 0.49%
ECO size           749 / 129 / 5 / 0     749 / 139 / 1 / 0     --
neighbour window   -643 to +53 ps        -521 to +55 ps        -731 to +52 ps
array check        OPEN, 28 passed,      OPEN, 28 passed,      OPEN, 28 passed,
                   parasitics (tool)     parasitics (tool)     parasitics (tool)
================== ===================== ===================== =====================

Open
~~~~

- The derivative's hold at FF, +2.5 ps against the 5 ps planned.
- The array checks' parasitics tool rows, which keep all three pairs at
  SIGNOFF OPEN.
- Mutant 22, the adder's rounding-carry term, survives the five-bank pair
  bench; ``flush_again`` stuck at 0 in one bank is now caught by the pairs'
  idle runs with ``+restart +quiet``.
- The release bars ran on ``rau_eco2``'s present layout (SIGNOFF PASS, 30
  passed) and on both ECO macros' layouts before the clock slew stage, not on
  ``rau_1ghz_eco``'s present layout, ``rau_4bank`` or the pairs.

Release 1.5
-----------

Release 1.5 corrects a fault of the function delivered since release 1.1
(design review DR-63). An idle flush that fell due while the previous flush
pass still ran was dropped, so lines first updated behind that pass waited
for aging, a flag store or a further flit, past the bound of the interface
manual (section Idle flush). Each bank now extends a running pass around its
sets when a later idle period falls due, and the flush sequencer passes no
idle start on while a flag store's sweep runs. The fix is delivered in three
macros:

- ``rau_eco2``: the fix as a functional ECO on release 1.2's routed macro,
  five banks at 850 MHz, cell ``rau``, with release 1.2's ports, pins, pin
  order, outline and placement;
- ``rau_1ghz_eco``: the same ECO on release 1.3's routed 1 GHz grade, cell
  ``rau``, with release 1.3's pins and placement;
- ``rau_4bank``: the four-bank derivative laid out again from the RTL with
  the fix, in its locked outline and with release 1.4's pins and pin order.

``rau`` of releases 1.1 to 1.3 and the derivative of release 1.4 carry the
fault and are superseded. ``make signoff-frozen`` still rebuilds the first
three byte for byte, since the ECOs start from them, and release 1.4's commit
(a079947) builds its derivative.

Changes since 1.4
~~~~~~~~~~~~~~~~~

- ``eco/idle_flush.patch``, applied after the exception-status patch to a
  copy of the frozen RTL (``make eco2-source``), and
  ``eco/idle_flush_tb.patch`` on the testbench copy, whose program
  ``idle_restart`` times every pending line against the bound at the first
  set of a pass, midway, at the last set, close behind the last write and
  while the banks wait for eviction room.
- ``make test-idle-flush`` passes on the fixed copy; its negative run fails
  on the release 1.2 function, and 11 planted faults of the fix are caught
  (``make test-idle-flush-mutants``). The bank pipeline model follows the new
  rule and catches the dropped start.
- The ECO levels reuse release 1.2's ECO stages with a cone pass that reads
  nets the routed design already computes, a scan link that spreads the new
  flip-flops over the chains, and the speed grade's hold repair stage.
- The derivative's floorplan and target checks read the starting
  utilization of its RTL freeze, and its pins and pin order are checked
  against release 1.4's.
- ``make signoff`` runs the three lines of this release side by side; the
  superseded levels keep their targets. CI adds the fixed copy, the ECO
  levels' benches and early sign-off, and the idle flush tests.
- The interface manual gives the new rule, the conditions of the bound and
  the flag store's one further pass when it waits for a running one; the
  specification gives the rule and its bound worked through (section Idle
  flush ECO), and the design review the findings DR-64 to DR-85.

Figures
~~~~~~~

From the sign-off runs with ``--record`` in the working checkout at commit
3c94e9a (run record Idle flush ECO), not from a whole run on a clean clone:

============================== ==================== ==================== ====================
Figure                         ``rau_eco2``         ``rau_1ghz_eco``     ``rau_4bank``
============================== ==================== ==================== ====================
sign-off                       PASS, 29 passed      PASS, 29 passed      PASS, 28 passed
setup, SS                      +52.4 ps             +21.7 ps             +66.0 ps
hold, SS / TT / FF             +23.2 / +16.5 / +6.7 +22.4 / +14.6 / +7.2 +28.0 / +16.9 / +8.7
cells added / removed          324 / 11             325 / 15             laid out again
power, TT, workload            55.7 mW              65.2 mW              44.7 mW
array check                    FAIL, 25 passed      no verdict (below)   no verdict (below)
============================== ==================== ==================== ====================

Open
~~~~

- The whole run on a clean clone and ``make release`` of the six levels were
  not run for this release.
- No pair is signed off. ``rau_pair_eco2`` ended SIGNOFF FAIL with 25
  passed, failing only the power, drop and levels checks, which read its
  macro's report while the macro was signed off again and passed in a later
  run of those three; ``rau_pair_1ghz_eco`` passed every check it finished
  but levels (passed likewise in a later run), and its planted faults were
  unfinished at landing; the derivative's pair
  erred on a full disk in its first run, and its second was unfinished. All
  are open on their parasitics 'tool:' rows, with ``make pair-flat-timing``
  standing in.
- The bound's conditions (an idle count of 32 or more, following flits that
  leave each bank free issue cycles) are not run in the bench, and two
  behaviours of earlier releases around flag stores remain (DR-84, DR-85).

Release 1.4
-----------

Release 1.4 is commit a079947. It adds a four-bank derivative of the macro, ``rau_4bank``, for the
smaller tile slot of a cost-reduced part. It has the release 1.2 function at
four banks and eight SRAMs, at 850 MHz, with the ports, modes and port
budgets of ``rau_eco``, in an outline of its own of 190.080 x 136.890 um
(``build/rau_4bank/final`` and ``build/rau_4bank/views``). Its cell, its
libraries and its netlist top are named ``rau_4bank``, so that it can share a
library with ``rau``. ``rau``, ``rau_eco``, ``rau_1ghz`` and their pairs are
unchanged: ``make signoff-frozen`` checks that release 1.1's final DEF,
release 1.2's ECO final DEF and release 1.3's grade final DEF are rebuilt
byte for byte, the third against a digest taken from a build of the release
1.3 commit (3d86c39).

The derivative is not signed off. Its bench shows a fault of the release 1.2
function (section Open), which the derivative keeps unchanged as requested.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- Levels ``rau_4bank`` and ``rau_pair_4bank``, under locked limits of their
  own, with the release's constraints.
- The derivative's top ``rau_4bank`` sets four banks on the patched RTL, and
  its bench is the patched testbench at four banks. A bench of its own for
  the pair adds a rounding program against an exact FP32 reference, which
  catches the rounding-carry term that survived the locked pair bench.
- The layout flow, the views and the pair rules take the macro's and the
  pair's names as settings. Every file they build for the delivered levels is
  unchanged byte for byte.
- ``make signoff-derivative`` runs the derivative's release run, and stops
  unless ``signoff lock`` passes in the checkout first.
- CI runs its steps in four chains side by side, with the derivative's steps
  added.
- The README gives the design, the delivered macros and their targets against
  results; the history of the runs is in these notes and in ``runs/``.

Figures
~~~~~~~

From the whole run of ``make signoff-derivative`` on a clean clone of commit
a079947 (120 minutes), which first required ``signoff lock`` to pass, rebuilt
the three frozen layouts to their digests, passed every own check of the
derivative with its negative run, and ended ``SIGNOFF OPEN rau_4bank: 24
passed; open: bench, coverage, mutants, gatesim`` and ``SIGNOFF OPEN
rau_pair_4bank: 27 passed; open: parasitics, levels``. The release run of
``rau_4bank`` on the same layouts ended ``SIGNOFF FAIL rau_4bank: 25 passed;
failed: bench, coverage, mutants, gatesim``, and that of ``rau_pair_4bank``
ended ``SIGNOFF FAIL rau_pair_4bank: 28 passed; failed: parasitics,
levels``, each with the lock and every recorded figure passing (17 and 20),
and the pair's five planted faults caught (run record Four-bank derivative):

============================== ======================================================
Figure                         ``rau_4bank``
============================== ======================================================
die                            190.080 x 136.890 um, 54.85% starting utilization
setup, SS                      +50.6 ps
hold                           +7.2 ps at FF, +14.8 ps at TT, +23.7 ps at SS
cells                          38,414 synthesized, 43,702 routed, SLVT 0%
power, TT                      44.7 mW on the workload; the pair 89.7 mW
static drop                    0.49% (3.5 mV), limit 1.5%; the pair 0.14%
clock tree                     SS 260.9 / 67.7 ps insertion and skew
views                          port arcs and shared edge within 0.5 ps
shared edge, flat pair         +731.9 ps setup at SS, +53.3 ps hold at FF
RTL check                      every compare point proved
============================== ======================================================

Open
~~~~

- The release 1.2 function drops an idle flush that falls due while the
  previous flush pass still runs, so lines first updated behind that pass
  wait for aging, past the interface manual's bound of *C* + 256 + *N* + 64
  cycles. Both window runs of the derivative's bench fail on it, and with
  them its coverage, mutant and gate-level checks, which need every run to
  pass. ``make test-idle-flush`` shows the same at five banks, so the
  delivered macros carry it too. A flag store is not affected. All are listed
  in ``tb/pending``.
- The derivative's pair is open on the parasitics 'tool:' row of the other
  pairs, with ``make pair-flat-timing`` standing in, and on its levels check,
  which reads the derivative's open run.

Release 1.3
-----------

Release 1.3 adds a 1 GHz speed grade of the macro, ``rau_1ghz``, for chip
integration's faster bin. It has the release 1.2 function, and release 1.1's
outline, pins, pin layers and pin order, so its abstract drops into the same
tile slot; inside, it is a layout of its own for a 1,000 ps clock
(``build/rau_1ghz/final`` and ``build/rau_1ghz/views``). ``rau``, ``rau_eco``
and their pairs are unchanged: ``make signoff-frozen`` checks that release
1.1's final DEF and release 1.2's ECO final DEF are rebuilt byte for byte,
the second against a digest taken from a build of the release 1.2 commit
(e8e6063).
Release 1.3 is commit 3d86c39. It delivers ``rau_eco`` at 850 MHz, byte
for byte release 1.2's layout, and ``rau_1ghz`` at 1 GHz, both built from
that commit. Its whole run and release runs are in the run record Release
1.3.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- Levels ``rau_1ghz`` and ``rau_pair_1ghz``, with constraints at 1,000 ps
  whose port budgets keep their share of the period (400 ps in, 451 ps out,
  502 ps on the through bus) and the specification's other targets unchanged.
- The grade is synthesized with LVT and SLVT logic cells (flip-flops, clock
  gates, clock buffers, hold cells and port buffers stay LVT), and laid out by
  the release's flow with settings of its own, release 1.1's pins copied from
  a table, port buffers kept from repair, and a hold repair stage on the routed
  and extracted database.
- ``make signoff`` runs a third line for the grade and its pair, and ``make
  release`` a release run for each.
- The layout flow gives a buffer to an input port that meets one logic gate.
  This changes no released layout.

Figures
~~~~~~~

From the whole run of ``make signoff`` on a clean clone of commit 3d86c39
(220 minutes, three lines side by side, peak memory 43.1 GB), which ended
``SIGNOFF PASS rau_1ghz: 28 passed``, ``SIGNOFF PASS rau: 27 passed`` and
``SIGNOFF PASS rau_eco: 28 passed``, the three array checks open on their
'tool:' row alone, and from ``make grade-checks`` in that run. The ``lock``
check compared nothing in the three macro runs and in that of ``rau_pair``,
since the clone lay outside the working area; ``signoff lock`` in the clone
passed during the run. The figures of ``rau`` and ``rau_eco`` equal those of
release 1.2's whole run (commit 8ac9c4e), and the grade's those of its own
sign-off at commit 66058c8. The release runs on the same layouts, with the
lock compared, ended ``SIGNOFF PASS rau_1ghz: 30 passed``, ``SIGNOFF PASS
rau_eco: 30 passed`` and ``SIGNOFF PASS rau: 29 passed``, and the three pairs
failed the release bars on their 'tool:' row alone:

============================== ======================================================
Figure                         ``rau_1ghz``
============================== ======================================================
setup, SS, 1,000 ps            +21.7 ps
hold                           +7.2 ps at FF, +14.7 ps at TT, +23.0 ps at SS
placed cells                   57,760, SLVT 8.27%
power, TT                      65.1 mW on the workload at 1 GHz, 53.0 mW of it the
                               SRAMs' estimate at 3.53 and 1.42 mW each
static drop                    0.82% (5.8 mV), limit 1.5%
clock tree                     SS 267.3 / 63.3 ps insertion and skew
views                          port arcs within 1.0 ps, shared edge within 0.7 ps
shared edge, flat pair         +521.8 ps setup at SS, +55.2 ps hold at FF
RTL check                      920 of 42,297 compare points on random cycles
============================== ======================================================

Open
~~~~

- The grade's pair ends ``SIGNOFF OPEN rau_pair_1ghz (not signed off): 28
  passed; open: parasitics`` on the 'tool:' row of the other pairs, with flat
  timing of the pair standing in (setup +141.6 ps, hold +26.6 ps, 130.6 mW).
- The pair's bench on the release 1.2 function leaves mutant 22 alive
  (``stage_sum[2]`` in the all-ones term of the rounding carry), above the
  bar; the bench is locked.
- The DRC deck reads a sample of the windows of each die.

Release 1.2
-----------

Release 1.2 adds status register 5, arithmetic exceptions, to the macro of
release 1.1 as a functional ECO on its routed database. The delivered macro
is the ECO layout, ``rau_eco`` (``build/eco/final`` and ``build/eco/views``).
Release 1.1's RTL, testbench, layout scripts, constraints and synthesis
script are unchanged, and ``make`` still builds its routed database, whose
final DEF equals release 1.1's byte for byte. Pins, pin order and outline are
those of release 1.1. The release is commit e8e6063, which records its
release runs.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Status register 5 reports a NaN sum (bit 0) and an overflow (bit 1) of the
  sums that the block forms. The bits are sticky and cleared by reset and by
  the read of register 5 that returns them. An exception that arrives in the
  cycle of that read stays for the next read (interface manual, section
  Arithmetic exceptions).
- The interface manual now states that a skipped set clears the sweeper's
  count of backlog cycles, and that a flag store into an idle, clean block
  leaves egress in cycle 265.
- The ECO adds 222 cells (12 scan flip-flops, 209 gates of their cones and
  one hold delay cell on a scan input) and removes 6 gates. No cell of
  release 1.1 moved or changed size. The new flip-flops are in chains 0, 2,
  4, 6, 7, 10, 11, 13 and 15, which now hold 852 or 853 flip-flops.
- The testbench gains the exceptions test and tests of the two outcomes
  above, also at three and four banks, and a rate check in every bank: a
  walk over the bank's sets takes as many add-stores with aging on as with
  aging off.
- The interface manual now gives the rate of add-stores to different lines
  of one bank that read the SRAM (one every two cycles), in place of a
  sentence that read as one a cycle.

Figures
~~~~~~~

From the whole run of ``make signoff`` on a clean checkout of commit 8ac9c4e
(232 minutes), which ended ``SIGNOFF PASS rau_eco: 29 passed`` and ``SIGNOFF
PASS rau: 28 passed``, with both array checks open on their 'tool:' row alone:

============================== ======================================================
Figure                         ``rau_eco``
============================== ======================================================
setup, SS                      +52.5 ps (release 1.1: +55.3 ps)
hold                           +1.7 ps at FF, +23.2 ps at SS
placed cells                   57,682 (222 added, 6 removed, none moved or resized)
nets routed again              615
power, TT                      55.6 mW on the workload
static drop                    0.82% (5.7 mV), limit 1.5%
clock tree                     SS 270.9 / 73.6 ps insertion and skew
bench                          100% lines, 99.5% branches, mutants 100% in the
                               default draw
RTL check                      1,185 of 42,297 compare points on random cycles
============================== ======================================================

The frozen check of ``rau_eco`` held the ports, pins, pin order, outline and
the placement of every cell of release 1.1, the six removed gates excepted,
and its counts of cells added, removed, resized and moved and of nets routed
again stayed within the ECO's own goals (400, 150, 50, 0 and 1,500). The
release runs on the same layouts ended ``SIGNOFF PASS rau: 29 passed`` and
``SIGNOFF PASS rau_eco: 30 passed`` (on the testbench of commit 062a527).

Open
~~~~

- ``make release`` passes ``rau`` and ``rau_eco``; both pairs fail the
  release bars on their 'tool:' row alone.
- Both array checks, ``rau_pair`` and ``rau_pair_eco``, are open on the
  parasitics of the 272 abutted nets of the shared edge, a 'tool:' row; flat
  timing of the pair stands in (+646.9 ps setup at SS, +57.6 ps hold at FF).
- Hold at FF has 1.7 ps of margin at sign-off.
- 1,185 compare points of the RTL check rest on random cycles.
- The DRC deck reads a sample of the windows of each die.

Release 1.1
-----------

Release 1.1 re-issues the accumulator ``rau`` with the array check under its
corrected limits. The layout of ``rau`` is that of release 1.0: the final DEF
of the clean run below is the same file, byte for byte, and the views follow
from it. One ``make signoff`` on a clean checkout of commit 7e7ace0 built both
levels from the RTL frozen at 2584aad and ended ``SIGNOFF PASS rau: 28
passed`` for ``rau``. A negative run of the project's own checks then
failed (its pattern missed the shared edge's new names); commit 8ce11a5
mended it, and on the same layouts the own checks passed and the pair ended
``SIGNOFF OPEN rau_pair: 28 passed; open: parasitics``. On those layouts the
release bars gave ``SIGNOFF PASS rau: 29 passed`` and ``SIGNOFF FAIL
rau_pair: 28 passed; failed: parasitics, record``. The record check failed
because the pair's release ran before its first power figure was recorded.
The pair's release run was not repeated after the record, so that it fails
on its open 'tool:' row alone is not shown by a run. The testbench additions of commit 433c38d, which
catch further mutants of the sweeper, came after the run and change no
design file. The release is commit 18dac72, which adds this section.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The locked limits of ``rau_pair`` count each instance at the power of its
  own run, so the pair's power and drop checks run and pass. Its rows of the
  pending list are gone.
- Synthesis of ``rau_pair`` keeps the RTL names ``middle_data`` and
  ``middle_side``, so the sign-off report names the nets of the shared edge.
- The pair's constraints stop any timing session that reads the macro's views
  or netlist without the array latency, where they printed a warning before.
- The testbench forwards every word of every bank from one and two operations
  back, and counts lines sent past bit 17 of the status counter. Two mutants
  that survived release 1.0's testbench are now caught.
- Three further draws of DRC windows on each level found no judged marker.

Figures
~~~~~~~

The figures of ``rau`` are those of release 1.0 (same layout, same sign-off
figures in ``runs/signoff.csv``); the RTL check of this run used the longer
proof time-out and left 921 of 42,261 compare points on random cycles, against
1,187 before. For ``rau_pair``:

============================== ======================================================
Figure                         ``rau_pair``, clean run of commit 7e7ace0
============================== ======================================================
verdict                        SIGNOFF OPEN, 28 checks passed, parasitics open
setup, SS                      +234.4 ps, with the macro's views
hold                           +26.5 ps at FF
power, TT                      111.5 mW on the workload, each instance 55.59 mW
static drop                    0.117% (0.82 mV) at the clock root, limit 0.5%
bench                          100% lines and branches, mutants 30/30 and 20/20,
                               four planted faults caught
shared edge, flat              +646.9 ps setup at SS, +57.6 ps hold at FF
============================== ======================================================

Open
~~~~

- ``rau_pair`` is not signed off. Its one open item is the 'tool:' row on
  the 272 shared-edge nets, which join by abutment and carry no wire at that
  level, so the sign-off command finds no parasitics on them. Flat timing of
  the pair stands in. The release bars allow no open item, so the pair fails
  them on that row alone.
- Hold at FF has 1.8 ps of margin at sign-off.
- 921 compare points of the RTL check rest on random cycles.
- Mutants of the sweeper, the flag flush and the egress grant survive some
  draws of the mutant check (``runs/release_1_1.rst``); every draw passes its
  bars.
- The DRC deck reads a sample of the windows of each die.

Release 1.0
-----------

Release 1.0 hands the hardened accumulator ``rau`` to chip integration. Its
layout, views and figures come from one ``make signoff`` on a clean checkout
of commit 4fee2ba, which built both levels from the RTL frozen at 2584aad and
ran the sign-off command on each. On those layouts ``signoff run --release``
ended ``SIGNOFF PASS rau: 29 passed`` for ``rau``, and ``SIGNOFF FAIL
rau_pair: 27 passed; failed: power, ir, parasitics`` for ``rau_pair``, which
is therefore released from its best routed database and is not signed off. The release is commit 4541f3c, which adds these notes.

Delivered
~~~~~~~~~

================================ ==================================================
Item                             Where
================================ ==================================================
RTL of ``rau`` and ``rau_pair``  ``rtl/``
testbenches                      ``tb/rau_tb.sv``, ``tb/rau_pair_tb.sv``
constraints by mode              ``constraints/``
layout scripts                   ``flow/`` (macro), ``flow_pair/`` (array check)
hand-off views                   ``make views``: GDS, LEF, Liberty at SS, TT and FF,
                                 netlist, SPEF, SDC of both modes, pin order
integration notes                ``doc/integration.rst``
specification, interface         ``doc/specification.rst``, ``doc/interface.rst``
sign-off configuration           ``signoff/``
run records                      ``runs/``
================================ ==================================================

The views are not committed. ``make views`` builds them in
``build/rau/views`` from the routed layout that ``make`` builds, and the
integration notes list them.

Figures
~~~~~~~

============================== ======================================================
Figure                         ``rau``, clean run of commit 4fee2ba
============================== ======================================================
verdict                        SIGNOFF PASS, 28 checks passed
outline                        216.000 x 153.900 um, 53.95% starting utilization
cells                          57,466 placed, 9,322 um2, 10 SRAMs
setup, SS                      +55.3 ps at 1,176 ps
hold                           +1.8 ps at FF
clock tree                     insertion 270.8 ps, skew 73.6 ps at SS
power, TT                      55.6 mW on the workload (45.2 mW SRAM estimate)
static drop                    0.82% of the supply, limit 1.5%
throughput                     1,000 spread and 500 single add-stores per 1,000 cycles
views against flat timing      within 1.5 ps on port arcs, 0.6 ps on the shared edge
============================== ======================================================

============================== ======================================================
Figure                         ``rau_pair``, same run
============================== ======================================================
verdict                        not signed off (see Open)
checks passed                  26, among them bench, coverage (100% lines and
                               branches), mutants (30/30, 20/20), gate simulation,
                               four planted faults, DRC, LVS and levels
setup, SS                      +234.4 ps, with the macro's views
hold                           +26.5 ps at FF
shared edge, flat              +646.9 ps setup at SS, +57.6 ps hold at FF, no slew,
                               capacitance or fanout violation
clock offset between           -646 to +57 ps
neighbours
============================== ======================================================

Open
~~~~

- ``rau_pair`` is not signed off. The sign-off command reports the 272
  shared-edge nets without parasitics, because they join by abutment and
  carry no wire at that level (a 'tool:' row; flat timing of the pair stands
  in). Its power and drop checks stop, because the pair's locked limits give
  power for the SRAMs, which lie inside the instances.
- Hold at FF has 1.8 ps of margin at sign-off.
- 1,187 compare points of the RTL check rest on random cycles
  (``runs/equiv_points.rst``).
- The DRC deck reads a sample of the windows of each die.

Figures through the SRAMs rest on their typical-only views and are estimates.
