Release 1.1
===========

This record covers the work between release 1.0 and release 1.1: the array
check under its corrected limits, the names of the shared edge, a stop for
pair timing without the array latency, tests for the mutants that survived
the testbench, three further draws of the DRC windows on each level, and the
whole run of both levels from a clean checkout. The RTL is that of the freeze
at 2584aad throughout, and the layout of ``rau`` is unchanged.

Power and drop of the array
---------------------------

The locked limits of ``rau_pair`` no longer give power for the two SRAMs,
which lie inside the hardened instances and are no macros of the pair's
layout. Each instance now counts with the power of its own run, which carries
the specification's 3.0 mW per data SRAM and 1.2 mW per tag SRAM. The limits
were copied into ``signoff/`` unchanged (``signoff lock`` passes), and the
pending rows ``rau_pair:power`` and ``rau_pair:ir`` were dropped. Both checks
now run and pass at the pair level in the whole run below.

Names of the shared edge
------------------------

Synthesis of ``rau_pair`` had dropped the RTL's ``middle_data`` and
``middle_side``, so the sign-off report named the 272 abutted nets ``_0001_``
to ``_0272_``. Synthesis now keeps the nets that the Makefile names
(``PAIR_KEEP_NETS``), and stops if a name matches nothing, as it did on the
first trial with the bus names without an index. The netlist is otherwise
unchanged (the same cells, and the same lines once the names are masked).
The parasitics row stays a 'tool:' row, and the report now shows that the
nets without parasitics are exactly the shared edge:

.. code-block:: text

   fail SS: 272 of 2668 loaded nets have no or partial parasitics (unrouted or open?): middle_data\[0\], middle_data\[100\], middle_data\[101\], middle_data\[102\], middle_data\[103\] and 267 more

Array latency required
----------------------

The pair's constraints printed a warning and timed the ports from the
``clk`` port when the array latency file was missing. They now stop with an
error in every session that has the macro's timing views loaded, or the
macro's netlist linked flat, except the session of ``make
pair-array-latency`` that measures it. Synthesis sees neither and is not
affected. ``make early`` measures the latency first where the views exist.
An early sign-off of the pair with the views in place and the file named
away (``-D array_latency=build/none.tcl``) stopped in every timing check:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 7 s
           error run: openroad exited with 1: Error: constraints/rau_pair_func.sdc:44: build/none.tcl is missing: run make pair-array-latency, since without it the port budgets leave out the clock insertion delay of both instances

Surviving mutants
-----------------

The mutant check draws 30 mutants over all modules and 20 in control logic.
Survivors were collected with the sign-off command alone (``--only
mutants``) on the default draw and on seeds 7, 8 and 9, on three states of
the testbench: that of release 1.0, that of the whole run below (commit
7e7ace0), and that of commit 433c38d, which followed the run. All tests come
from the interface manual (Brivet-RAU interface) and observe the ports only.

Commit 7e7ace0 added two tests:

- The collide run sends each word of a line to the same address twice in a
  row, and two lines of one bank in turn, for every word and bank at gaps of
  0 to 5 cycles (section Requests that meet, same address with a gap of 1 to
  3 cycles). This exercises forwarding from one and from two operations back
  for every word.
- The idle run, with ``+long_count``, sends 133,120 add-stores to new lines,
  a flag store and a status read of register 3 (section Status registers,
  lines sent). More than 2^17 lines leave egress, and the bench compares the
  count.

Commit 433c38d added timing of the aging sweeper at the ports (section
Accumulate window), at the end of both window runs:

- an aging pass over an idle block: old lines among young ones must leave
  within 256 + N + 64 cycles of the epoch advance that ages them (measured
  253 of 360), and young lines must stay until their own advance;
- forced visits in every bank: old lines on sets that only forced visits
  reach while four other sets take every issue cycle must leave 56 to 62
  cycles apart (measured 57, or 60 with a wait for the write port);
- a forced visit that waits for eviction room with egress credits withheld:
  the bank must take no add-store while the due visit waits;
- an idle flush against add-stores to one dirty set of each bank in turn,
  with every term checked to leave exactly once;

and, at the end of the models run, a line of bank 0 alone after a reset
followed by a flag store, which must leave.

The 12 runs took 4.1 s together with the bench of release 1.0, about 6 s at
7e7ace0 and about 5.1 s at 433c38d on other builds (the sign-off command
allows 40 s). Coverage stays at 100% of lines and 99.5% of branches.

Survivors by draw and state of the testbench:

======= ============================================================ ========== ================ ================
Draw    Survivor                                                     1.0        7e7ace0          433c38d
======= ============================================================ ========== ================ ================
default 99 (control) ``head_valid`` inverted in the backlog count    survives   survives         caught (window)
7       0 (all) ``!flush_pending`` inverted, aging advance           survives   survives         caught (window)
7       21 (all) ``lines_sent`` bit 17 stuck at 0                    survives   caught (idle)    caught (idle)
7       29 (all) word 1 forwarded from ``wb2_data`` lost, bank 3     survives   caught (collide) caught (collide)
7       30 (all) reset value of the egress arbiter's last grant      survives   survives         caught (models)
7       97 (control) backlog count condition stuck at 1              survives   survives         caught (window)
7       101 (control) aging pointer bit 4 stuck at 0                 survives   survives         caught (window)
7       102 (control) ``!issue_same_a1`` stuck at 1                  survives   survives         survives
7       103 (control) ``rd_index == sweep_index`` inverted           survives   survives         caught (window)
8       91 (control) ``!flush_pending`` inverted, aging advance      survives   survives         caught (window)
8       94 (control) ``adds_accepted`` bit 25 stuck at 0             survives   survives         survives
8       97 (control) ``!grant_found`` stuck at 1, egress grant       survives   survives         survives
8       104 (control) sweep term of the aging advance stuck at 0     survives   survives         caught (window)
8       110 (control) ``!aging_blocked`` stuck at 1                  survives   survives         survives
9       20 (all) ``settle_q == 0`` stuck at 1, flag flush            survives   survives         survives
======= ============================================================ ========== ================ ================

Every draw passed its bars in all three states (at least 26 of 30 and 14 of 20 caught). The draws at 7e7ace0 ran
on a clean checkout of that commit, those at 433c38d on a clean checkout of
that commit before it landed, each with ``--only mutants`` at 3 or 4 cores
(4 to 11 minutes a draw). The default draw at 7e7ace0 is that of the whole
run. At 433c38d the pair's bench also passes (``--only design,bench``), and
``bash .ci/run`` on a clean clone of that commit passed 12 of 12 steps.

Five survivors stay, with reasons from the manual. Mutant 7/102 adds an SRAM
read for an operation that the forward network serves (section Requests that
meet, same address with a gap of 1 to 3 cycles: no SRAM read); the read data
is never selected, so only the SRAM pins show it, and the bench may not
reach inside the design. Mutant 8/110 only changes whether a set skipped
because the previous operation holds it restarts the count of 56 cycles of
backlog, which the manual does not state (section Accumulate window). Mutant
8/97 changes the egress grant to the last valid bank in the rotation; the
manual leaves the order of lines of different addresses free (section
Requests that meet), and a stream of 20,700 cycles against a held line in
another bank did not starve it. Mutant 9/20 starts the sweep of a flag
store up to 3 cycles sooner with five banks, and ordering still holds; the
manual gives no timing for it beyond at least 256 cycles of sweep (section
Flag stores). Mutant 8/94 needs 2^25 add-stores, over 33 million cycles,
against the bench's budget of 40 s (section Status registers). Gate-level
simulation of the new tests and the three- and four-bank configurations
were not run outside the sign-off command.

DRC draws
---------

The deck reads 71 of the 352 windows of ``rau`` and 162 of the 810 of the
pair in a run. Three further draws (seeds 21, 22 and 23) ran on each level
on the layouts of release 1.0 (clean run of commit 4fee2ba), with ``--only
drc``. The layout of ``rau`` in this release is the same. No draw found a
marker in a judged rule; the markers that the deck reports lie in rules that
stock blocks break too and are not judged.

======== ====== ======= ======== ========================= ==============
Level    Seed   Windows Result   Markers in stock rules    Time (8 cores)
======== ====== ======= ======== ========================= ==============
rau      21     71      pass     51,789 in 11 rules        13 min
rau      22     71      pass     49,234 in 13 rules        12 min
rau      23     71      pass     50,411 in 12 rules        12 min
rau_pair 21     162     pass     73,625 in 13 rules        40 min
rau_pair 22     162     pass     75,326 in 12 rules        35 min
rau_pair 23     162     pass     72,423 in 13 rules        31 min
======== ====== ======= ======== ========================= ==============

With the default draw of each run, four draws have read 284 window places of
``rau`` and 648 of the pair. How many distinct windows they cover was not
counted, so the deck has still not read the whole die in one place.

Whole run
---------

One ``make signoff`` ran on a clean checkout of commit 7e7ace0 with an empty
``build/`` (14:37 to 16:05). It built both levels from the RTL to GDS, and
the sign-off command on ``rau`` ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4303 s
   SIGNOFF PASS rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF of ``rau`` is the same file as that of release 1.0, byte for
byte, and ``--record`` left its row of ``runs/signoff.csv`` unchanged. The RTL
check took 72 minutes under the longer proof time-out and left 921 of 42,261
compare points on random cycles. Every draw of the mutants above, the
coverage and the gate simulation passed with it.

The run then stopped in the project's own checks. The negative run of the
pair's flat timing cuts one bit of the shared edge in a copy of the pair's
netlist, and found the last bit by a pattern that the new escaped names
(``\middle_data[0] }),``) no longer matched, so nothing was cut and the
negative run failed as it must:

.. code-block:: text

   pair-flat-timing-negative: the cut shared edge passed
   make: *** [Makefile:162: signoff-checks] Error 2

Commit 8ce11a5 lets the pattern take the space. The checkout was brought to
8ce11a5, where no layout input changed, and ``make signoff-checks`` and the
sign-off command on ``rau_pair`` (``-j 10 --record``, the recipe of
``signoff-pair``) ran on the same layouts (16:12 to 17:14). Every own check
passed with its negative run, among them:

.. code-block:: text

   clock tree: PASS, insertion within 350.0 ps and skew within 80.0 ps at SS TT FF
   flat: func FF shared edge setup 884.8 ps (design 382.8 ps), hold 57.6 ps (design 2.4 ps), no slew, capacitance or fanout violation
   pair-flat-timing-negative: the cut shared edge was rejected
   scan shift: 16 chains passed, 1364 cycles

The pair's sign-off ended:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: each rau counts with the 55.59 mW of its own run
   PASS  ir           0.117 % (at most 0.5), 0.819 mV at clk_root_buffer (224.64, 9.45)
   OPEN  parasitics   272 of 2668 loaded nets have no or partial parasitics: middle_data\[0\], ...
   SIGNOFF OPEN rau_pair (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record

Its setup slack is +234.4 ps at SS and its hold slack +26.5 ps at FF, as in
release 1.0, and its power of 111.5 mW at TT is the sum of the two instances'
55.59 mW and 0.30 mW of its own port and clock buffers.

The two commands of ``make release`` then ran side by side on the same
layouts, at 8 and 6 cores:

.. code-block:: text

   SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rau_pair (not signed off): 28 passed; failed: parasitics, record; not applicable: frozen, antenna, rebuilt, goals

The pair's record check failed on ``power_mw``, the first power figure of
the pair, which its whole run recorded only as the release ran beside it.
The sign-off command refuses ``--release`` with ``--only``, and the whole
release run of the pair was not repeated after the record, so that the pair
fails the release bars on its 'tool:' row alone is expected from the figures
now recorded but not shown by a run.

Not run in this release: the mutant check of ``rau_pair`` on further seeds,
and the testbench of commit 433c38d in a whole run.
