Closure of both levels
======================

This record covers the work that took ``rau`` onto the grid outline, cut its
hold buffers at their cause, mended the shared edge of the array, gave the
pair its testbench and its port budgets, and ended in one ``make signoff`` on
a clean checkout. The RTL is that of the freeze at 2584aad throughout. The
intermediate layouts were built with ``PHYS_DIR`` set to folders of their own
and judged by sign-off runs with ``--only``; the last run is the whole one.

Outline on the routing grid
---------------------------

The outline had been derived at run time from the cell area, which gave a die
of 215.622 um. That width is 6 nm off the M5 and M7 pitches, so the pair laid
separate tracks over each half and drew its pins from the macro shapes. The
floorplan now takes the die of 216.000 x 153.900 um from its settings, with
the core 1.08 um inside each edge (213.840 x 151.740 um, 3,960 sites by 562
rows), and stops if a length is off the 8.64 um step, the site or the row.
Starting utilization is 53.95%, against 54.05% before. The channels widen
from 23.57 to 23.65 um.

The target check gained a row for the outline on the grid. On the layout of
the old width it fails:

.. code-block:: text

   die aspect ratio                 1.4011 (215.622 x 153.900 um)  1.4 +- 1%              pass
   die outline on the routing grid  215.622 x 153.900 um           216.000 x 153.900 um   FAIL

With the macro on the grid the pair routes with the kit's track script alone
(0 violations), so ``flow_pair/tracks.tcl`` is gone. The pair's pins are still
drawn from the macro pins they face, because that keeps the pair's pin order
equal to the macro's, not as a workaround. A trial abstract that the pair
flow wrote from the macro's DEF, when the views did not exist yet, held the
macro's M9 as an obstruction and gave 80 shorts on M9 on a clean checkout.
The pair now reads only the abstract delivered with the views.

Hold buffers at their cause
---------------------------

Of the 63,139 cells of the signed-off layout, 8,956 were hold buffers, and
6,557 of them lay on the way to a scan input, on hops from QN to the next SI.
The chains were stitched by location before the tree, so consecutive flops
often hung on different leaf buffers, and a hop then saw the whole offset
between two leaf clusters as hold at FF.

After the tree the chains are now linked again. The flops are grouped by the
driver of their clock pin, the groups are ordered by their mean x, and the
sequence is cut into 16 chains of 851 or 852 flops, which keep their pins.
Within a chain the groups climb on its west half and descend on its east
half, and within a group the flops follow y. Of 13,609 hops, 12,866 (94.5%)
now join flops of one clock driver. Hold repair runs after the new links.

================================ ============================ ==========================
Figure                           Signed-off layout (c89ae7e)  Clean run (this record)
================================ ============================ ==========================
hold buffers                     8,956                        2,917
hold buffers before a scan input 6,557                        440
delay cells (HB1 to HB4)         9,285                        3,387
cells (sign-off count)           63,139                       57,466
cell area                        9,664 um2                    9,322 um2
power at TT, workload            54.9 mW                      55.6 mW
static drop                      1.35%                        0.82%
setup at SS / hold               +59.4 / +7.3 ps              +55.3 / +1.8 ps
================================ ============================ ==========================

The cells fell by 5,673 and the cell area by 343 um2. Power at TT rose by
0.7 mW (1.2%), all of it outside the SRAMs, and the wire length by 6% (562 mm
against 528 mm). The run does not separate the share of the longer scan
links, which now follow the clock clusters rather than the shortest path,
from that of the new placement on the wider outline. Hold at FF is the
tightest figure of the block (+1.8 ps at the sign-off command against a repair
margin of 12 ps in the flow), with setup at +55.3 ps.

The scan shift simulation of all 16 chains passes on the final netlist with
the new chain file, and the floorplan check traces every chain through the
final DEF (``make phys-check-final``).

Static drop
-----------

The first sign-off of power and drop on the grid outline (``build/signoff/
gridcheck``, M5 straps every 5.4 um as before) failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.0791 % (at most 1.5), 14.6 mV at rebuffer230 (67.419, 152.55)
         fail drop/VSS: 2.0526 % (at most 1.5), 14.4 mV at rebuffer213 (67.446, 152.28)

The power was the same as before (55.6 mW against 54.9 mW), but the worst
drop had moved to the top rows of the bank channels, at x = 67 um beside the
data SRAM of bank 1 and in the same place in the other channels. Those rows
lie about 9 um above the last M8 strap pair (y = 143.5 and 146.1 um), and
their rails are fed over the 0.12 um M5 straps alone. Repair inverters by the
data SRAM pins in that corner drew 0.30 mW against 0.13 mW on the earlier
layout, where placement had put fewer of them there. With M5 straps every
2.7 um in place of 5.4 um, the same placement read 0.82% (5.7 mV on VSS,
``build/signoff/grid3check``). M5 was 13% used by signals, and the layout
still routed with no violation. The worst drop of the clean run is 0.82% (5.7 mV on VSS at x = 26.9 um, y = 152.3 um, and 5.1 mV on VDD at x = 67.4 um, y = 152.6 um), again at the top of the bank channels.

The shared edge
---------------

In the array the ``thru_e`` driver of one instance, an INVx1 sized for the
3 fF of the macro's own constraints, drove the neighbour's input wire and its
hold buffers, up to 21 fF in the models of the old layout, and 14 shared-edge
pins broke the slew limit. Each ``thru_w`` pin now meets exactly one BUFx2 in
the west register column, its net kept from repair, so hold delay sits behind
it. The pin reads 0.61 to 1.09 fF in the models at every corner, which the
target check holds under the 3 fF set on ``thru_e`` and which fails on the
old models (21.2 fF). Flat timing of the pair now fails on any slew,
capacitance or fanout violation, and finds none at SS, TT or FF.

The pair
--------

*Testbench.* ``tb/rau_pair_tb.sv`` was written from the interface manual. It
runs both instances' links side by side, checks the through bus in every
cycle across both instances (four cycles, new random data every cycle),
resets each instance alone in mid-traffic and both together at the minimum
length, and accesses each instance in the first cycle after its reset. Four
faults of the array level are planted by the configuration and caught.

*Port budgets.* Every register of the pair is inside an instance, and the
sign-off helper's mean arrival leaves macro pins out, so the budgets had
counted from the pair's clock pin while the model arcs carry the macro's
insertion delay. The ports are now timed against a virtual clock,
``array_clk``, whose source latency is the mean clock arrival at the
registers of both instances, timed flat at each corner by ``make
pair-array-latency``.

=========================== ===================================== ==========================
Slack of the pair at SS     Before (``rau_pair.full``, 01:25)     Clean run
=========================== ===================================== ==========================
hold, func                  -233.3 ps, 458 of 730 endpoints       +64.4 ps (+26.5 ps at FF)
output setup, func          -28.8 ps (``thru_e_data[33]``)        +234.4 ps (``thru_e_data[43]``)
=========================== ===================================== ==========================

*Parasitics.* On the grid layout the sign-off command still reports the 272
shared-edge nets without parasitics at SS, TT and FF (``build/signoff/
pair3check``). They join by abutment and carry no wire at the pair level, so
the row stays in ``signoff/pending`` as a 'tool:' row, and ``make
pair-flat-timing``, which reads each net's wire from the macro's own
extraction, stands in. It fails ``make signoff`` if the shared edge misses.

*Views against flat timing.* The 37 ps of optimism once read at the shared
edge was not reproduced with views and flat timing from one layout. The views
check now holds every port arc and every shared-edge path to flat timing
within 10 ps (integration notes, section Timing views and derates).

The whole run
-------------

``make signoff`` ran once on a clean clone of commit 4fee2ba with an empty
``build/`` (a link to an empty folder), from 04:46 to 06:19 on 2026-12-24,
93 minutes on 15 cores: synthesis, the layout of ``rau`` to GDS, its views,
the layout of the pair, the sign-off command on ``rau`` with ``--record``,
the project's own checks, and the sign-off command on the pair with
``--record``. The layout of ``rau`` equals that of the last trial run
(``build/phys_grid3``) figure for figure.

.. code-block:: text

   SIGNOFF PASS rau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=33242 core_area_um2=32448 cell_area_um2=9321.7 wire_length_um=5.6215e+05
            power_mw=55.59 period_ns=1.176 setup_slack_ns=0.05527 hold_slack_ns=0.001762
   SIGNOFF FAIL rau_pair (not signed off): 26 passed; failed: power, ir; open: parasitics;
            not applicable: frozen, antenna, rebuilt, goals, record
   ERROR power  error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The own checks between the two runs all passed: the target check (outline on
the grid, 0% SLVT, the thru_w pin load at most 1.09 fF), the floorplan and
scan check on the final DEF, the clock tree check at SS, TT and FF with its
negative run, the views check with both negative runs, flat timing of the
pair at every corner and mode with its negative run, the latency, rate and
four-state tests, and the scan shift simulation of all 16 chains on the
final netlist with its negative run.

=================================== =================== =====================
Figure                              ``rau``             ``rau_pair``
=================================== =================== =====================
verdict                             SIGNOFF PASS        FAIL (power, ir),
                                                        open (parasitics)
setup, worst mode and corner        +55.3 ps (SS)       +234.4 ps (SS)
hold, worst                         +1.8 ps (FF)        +26.5 ps (FF)
cells (own)                         57,466              1,199
lines, branches covered             100%, 99.5%         100%, 100%
mutants                             30/30, 19/20        30/30, 20/20
faults caught                       --                  4 of 4
DRC windows                         71 of 352           162 of 810
power at TT                         55.6 mW             not run (locked entry)
static drop                         0.82%               not run (locked entry)
=================================== =================== =====================

The pair's power and drop checks stop because the pair's locked limits give
``power.macro_mw`` for the SRAMs, which are macros inside the hardened
instances and not of the pair's layout. That limit cannot be changed here, so
both items are pending rows, which commit c9656d8 adds. A second run of the
pair on the same layouts and the same build, from commit c9656d8 with
``--record``, ended:

.. code-block:: text

   SIGNOFF OPEN rau_pair (not signed off): 26 passed; open: power, ir, parasitics;
            not applicable: frozen, antenna, rebuilt, goals, record

Release runs
------------

On the same layouts, ``signoff run --release`` of ``rau`` (commit c9656d8,
patience 3) ended ``SIGNOFF PASS rau: 29 passed``, the record check now
comparing with the figures of the whole run. The release run of the pair
ended ``SIGNOFF FAIL rau_pair: 27 passed; failed: power, ir, parasitics``: under the release bars the three
pending rows count as failures, and every other check passed, the record
check among them.

Not checked or open
-------------------

- ``rau_pair`` is not signed off: its parasitics row ('tool:') and its power
  and drop rows stay in ``signoff/pending``.
- Hold at FF is +1.8 ps at sign-off, the thinnest margin of the block.
- 1,187 compare points of the RTL check rest on random cycles
  (``runs/equiv_points.rst``). With patience 40, which the configuration
  now sets, the check alone on this layout left 921: the queue tags and the
  bank modulo, which come from the RTL's own arithmetic.
- The DRC deck read a sample of the windows of each die. The SRAMs are black
  boxes in DRC and LVS, and every figure through them is an estimate.
- Power rose by 1.2% with 6% more wire, and the run does not say how much of
  that the longer scan links take.
