Idle flush ECO
==============

Release 1.5 corrects the dropped idle flush of the release 1.2 function
(design review DR-63) in the three macros that chip integration takes: as a
functional ECO on release 1.2's routed macro (``rau_eco2``), as the same ECO
on release 1.3's routed 1 GHz grade (``rau_1ghz_eco``), and in the four-bank
derivative laid out again from the RTL (``rau_4bank``). The rule and its
bound are derived in the specification, section Idle flush ECO.

Failing case
------------

The directed test (``make test-idle-flush``) writes 20 lines, lets an idle
period of 24 cycles start a pass, then writes 40 lines into sets 0 to 7 (0
to 9 with four banks), which the pass has already visited, and goes idle
again while the pass still runs. On the release 1.2 function the second start is dropped::

   idle flush: 5 banks, 40 words pending 384 cycles after the last flit, bound 384 cycles
   idle flush: 4 banks, 40 words pending 384 cycles after the last flit, bound 384 cycles

The derivative's two window runs failed the same way (40 lines pending 1,524
cycles into the idle period).

Rule
----

A start that meets a running pass extends it around the sets: the pass ends
at the set before the one its pointer holds after the cycle of the start, and
a start in a pass's last cycle keeps it running. While a flag store's sweep
runs, the sequencer passes no idle start on. The patch is
``eco/idle_flush.patch`` (``rau_bank.sv`` and ``rau_flush.sv``), applied after
the exception-status patch by ``make eco2-source``.

The first form of the rule took the end from the pointer alone, which keeps
the late advance term out of the new register. The bank pipeline model
(``make model``, run ``bank_flush_last_ignores_advance``) gave a
counterexample: a set skipped as clean in the cycle of the start takes a
write in that cycle, and the pass ends without visiting it again. The
advance term went back in as the select of a 2:1 choice, as into the
pointer. The first form is kept as planted fault ``end_before_pointer``, which
the bench program's moment ``close`` catches.

Tests
-----

The testbench patch (``eco/idle_flush_tb.patch``) adds the program
``idle_restart``, which the idle run of every level now also runs
(``+restart``), since the sign-off command takes at most 12 runs. It lets a
later idle period fall due at the first set of a pass, midway, at the last
set (including the cycle in which the pass would end), close behind the last
write and while the banks wait for eviction room with credits held back, and
times every pending line against *C* + 256 + *N* + 64. A flag store into the
empty block must then leave in 265 cycles.

================================ ================================================
Check                            Result
================================ ================================================
``make test-idle-flush``         PASS at 5 and 4 banks on the fixed copy
``make test-idle-flush-negative`` the release 1.2 function fails every run, e.g.
                                 ``idle restart first: 2 of 37 lines still
                                 pending 373 cycles after the last flit``
``make test-idle-flush-mutants`` 11 of 11 planted faults caught at 5 and 4
                                 banks (41 s); one equivalent fault (the end
                                 register's reset value) passes and is not
                                 counted
``make model``                   every run gives its expected verdict; the
                                 dropped start and the end from the pointer
                                 alone are caught
derivative bench and pair bench  15 of 15 and 15 of 15 (``make deriv-bench
                                 deriv-pair-bench``), the window runs included
================================ ================================================

ECO stages
----------

Both ECO levels run release 1.2's ECO stages (netlist edit, scan links,
placement with every other cell locked, incremental route, extraction) on
their start database, and then the speed grade's hold repair stage. Cone
comparison of the release's synthesized netlist with the fixed one found 46
registers to take (40 new ``flush_last`` bits, the five ``flush_active`` and
the sequencer's start register). Copying their whole cones would have added
1,345 cells, about four times the plan. A second pass stops each copied cone
at any net that the routed database already computes, proven equal by SAT,
and reads that net instead (``flow_eco2/cone_reuse.py``).

========================================= ==================== ====================
Figure                                    ``rau_eco2``         ``rau_1ghz_eco``
========================================= ==================== ====================
start                                     release 1.2 final    release 1.3 final
cone cells, copied                        1,345, 257           1,383, 268
routed nets read in place of cone cells   83                   88
scan links, mean / largest distance       9.1 / 73.3 um        5.5 / 35.4 um
chain lengths                             854 to 855           854 to 855
drive repair buffers, scan delay cells    2, 17                1, 13
new cells legalized, largest step         316, 6.61 um         322, 5.41 um
nets routed, violations                   503, 0               510, 0
hold repair delay cells, nets             8, 16                3, 6
cells added / removed / resized / moved   324 / 11 / 0 / 0     325 / 15 / 0 / 0
========================================= ==================== ====================

Flow timing of the extracted layouts (ps), before the ECO, after its stages
and after the hold repair:

======= ====== ====== ====== ====== ====== ====== ======
Level   Corner Setup  Setup  Setup  Hold   Hold   Hold
                start  ECO    repair start  ECO    repair
======= ====== ====== ====== ====== ====== ====== ======
eco2    SS     44.2   44.0   44.0   23.3   13.0   23.2
eco2    FF     388.9  388.8  388.8  2.3    1.9    8.4
1ghz    SS     14.4   14.4   14.4   24.8   17.4   26.5
1ghz    FF     293.0  293.7  293.7  8.1    -0.7   8.2
======= ====== ====== ====== ====== ====== ====== ======

The worst path at SS stays where it was, on the dispatch to queue entry path
of ``rau_eco2`` and the WB data to adder path of ``rau_1ghz_eco``. Of the
patch's own ends, the worst setup is 46.8 ps at ``flush_last[7]`` at 850 MHz
and 92.0 ps at 1 GHz.

The derivative was laid out again by its own flow with release 1.4's pin
table: 38,384 cells after synthesis, setup +55.1 ps at SS after routing, and
hold at FF 4.2 ps before and 9.5 ps after the repair stage (5 delay cells).
Its pins and pin order equal release 1.4's (``make deriv-release-pins``,
871 signal pins), and its starting utilization is 54.87% with the fixed
netlist and 54.85% with the freeze netlist.

Pictures of the routed layouts, drawn from the final DEFs by ``make
eco2-image 1ghz-eco-image deriv-image``: ``runs/images/rau_eco2_routed.png``,
``runs/images/rau_1ghz_eco_routed.png`` and
``runs/images/rau_4bank_routed.png``.

What failed on the way
----------------------

- The end taken from the pointer alone, found by the model (above).
- Release 1.2's scan-link rule, written for a few flip-flops, gave a delay
  cell the name of one that release 1.2 had already placed, and its shortest
  chain rule moved flip-flops up to 139 um from their logic. A new link stage
  spreads the 40 flip-flops over the chains without moving them.
- After the first scan link, 19 pins at SS had 433 ps of slew against the
  320 ps limit, on the sequencer's start register, which now drives all five
  banks. A drive repair on the touched nets fixed it.
- A sub-make that passed the grade's settings ran release 1.3's hold stage
  again. Its DEF came out byte for byte, but the copy step removed the grade's
  GDS and derived files, which were rebuilt; the start stamp is now held.
- A first derivative synthesis gave 55.02% starting utilization, over the
  project's 54% +- 1, by synthesis scatter; the floorplan and target checks
  now read the freeze netlist's figure (specification, section Idle flush ECO).

Not run
-------

The idle-flush bound under following flits that keep a bank busy in every
cycle (design review DR-68). The minimum idle count of 32 that the interface
manual gives is derived from the queue and the pipeline; the bench program's
moment ``close`` passes from counts of 5 (five banks) and 4 (four banks).
