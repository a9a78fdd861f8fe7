First route
===========

The five-bank ``rau`` was taken from the repaired placement (53,035 cells,
+47.1 ps at SS with ideal clocks) through the clock tree, timing repair after
the tree, global and detailed routing, fill, extraction and the GDS, with the
stages ``6_cts`` to ``9_finish`` of ``flow/flow.mk`` (``make final``). Each
layout was judged by the timing checks of sign-off and by the project's clock
tree check, and the last two layouts also by a whole sign-off run. The RTL was
that of commit 2584aad throughout, with one synthesis of it.

Clock tree
----------

The tree is built from ``clk`` with BUFx12f at the root and BUFx4 to BUFx12f
below it, on the resistance of M5 for estimates and on M5 to M7 for routing.
The SRAM clock pins are taken off the net first, because the tree builder
would put them on a macro tree of their own. Once the register tree stands,
each SRAM gets a BUFx12f beside its clock pin. Up to 16 ungated tree nets
within 120 um are tried as its source, and the one whose measured arrival
comes closest to the aim is kept. The aim is the mean register arrival at SS
less the SRAM lead. A BUFx4 there was tried first and took about 70 ps into
the 25 fF clock pin at SS, so every SRAM arrived after the registers.

The data SRAM clock pins lie at the top of their macros, against the north
edge of the core, where only leaf nets are near. With a radius of 80 um the
SRAMs of banks 0 and 1 stayed 4 to 11 ps behind the mean register. At 120 um
every SRAM found an earlier net.

Timing repair
-------------

The port budgets count from the mean register arrival, so the constraints are
read again once the tree is built, and in every later stage only after the
wires are estimated or extracted. In the first layout the later stages read
them before any parasitics. The reference register was then chosen on ideal
wires, and sign-off, which chooses it on extracted ones, found two scan inputs
4.5 ps short of hold at FF:

.. code-block:: text

   fail hold/func/FF: -0.004504 ns (at least 0), scan_in[11] to
     g_bank[4].u_bank.u_evict.g_entry[0].stored[133]$_DFF_P_/SI; 2 of 28242 endpoints miss

The same run failed ``port_buffers`` on ``ig_valid``, ``rst_n``,
``scan_out[4]`` and ``scan_out[12]``, whose nets also reached logic. Setup
repair had removed the buffers that synthesis had put there. ``ports.tcl`` now
splits every port net that reaches more than one cell with a BUFx2 beside the
pin (92 ports), and the routed stages stop if a repair leaves such a net.

Hold at FF sets the cell count. Every flop is a scan flop, and a chain link
from QN to the next SI has about 30 ps of clock to output at FF. It must cover
10 ps of uncertainty, the hold time and the 5% early and late derates on up
to 150 ps of unshared clock path. With plain buffers and a 10 ps margin, hold
repair after the tree inserted 11,195 buffers. From the tree on, hold repair
may use the kit's delay cells (HB1xp67 to HB4xp67), which the flow otherwise
bars with the other weak cells, and they cut the count to 6,643 at a 3 ps
margin. The router's hold repair then padded about 2,000 further ends a round
at global route that already met the margin, which its own option now stops
(see ``tools/README.rst``). Hold fell
by about 6 ps from the global route to the extracted layout, and sign-off
read 1 to 2 ps less than the flow, so the margin went from 5 to 8 and then
to 12 ps. The last layout holds 8,956 hold cells.

SRAM lead and skew
------------------

The second layout met hold at every SRAM input but failed the clock tree
check at SS:

.. code-block:: text

   clock tree: SS skew 87.2 ps, earliest 182.4 ps at g_bank[3].u_bank.u_data_ram.u_macro/clk
   clock tree: SS SRAM clock pins 60.5 ps ahead of the mean register
   clock tree: FAIL, SS skew 87.2 ps over 80.0 ps

The lead had been aimed at 40 ps, but the SRAM arrival was read at its late
edge against the register mean midway between early and late, and the
placement estimate reads the register tree about 15 ps faster than the
extracted layout. Both sides are now read midway, and the aim is 30 ps on
estimates, which gave 39 ps at SS after extraction.

Supply vias
-----------

The first whole run failed ``drc`` on the supply via stacks from M5 to M8.
A stack as tall as an M8 strap (1.6 um) leaves M6 and M7 pads of that height,
over the widest M6 shape of 0.64 um, and at some stacks the end cuts of V7
had no M7 enclosure:

.. code-block:: text

   fail rule/M6.W.2: 259 of 'Max. vertical width of M6 : 640nm' at (168.78, 13.88) in rau ...
   fail rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The deck ran on 71 of the 352 windows of the die. The power grid now limits
these stacks to seven rows of cuts in one column, which gives pads 0.52 um
tall. The static drop was 1.06% of 1.5% with the full stacks. The same run
failed ``structure`` on 22 reserved ingress flit bits that the RTL leaves
unread, which the configuration now allows.

Results
-------

Timing is from sign-off at SS for setup and FF for hold, and the clock figures
are from ``make clock-tree-check`` at SS, from the latest edge at each sink.

========================================= =========== =========== =========== ===========
Figure                                    first       ports       SRAM aim    vias
========================================= =========== =========== =========== ===========
placed cells                              62,974      60,288      61,598      63,139
standard-cell area (um2)                  9,639       9,489       9,547       9,664
utilization with the SRAMs                57.2%       56.8%       56.9%       57.3%
setup WNS, SS (ps)                        met         met         +47.6       +59.4
hold WNS, FF (ps)                         -4.5        -0.9        +1.2        +7.3
ports without a buffer                    4           0           0           0
global route overflow                     0           0           0           0
router violations                         0           0           0           0
insertion delay, SS (ps)                  --          269.7       278.2       276.3
skew over every sink, SS (ps)             --          87.2        73.2        71.7
SRAM lead, SS (ps)                        --          60.5        39.0        38.0
DRC markers outside the stock rules       --          --          299         0
========================================= =========== =========== =========== ===========

TNS was 0 in every layout. The last layout passed every check of the whole
run but ``record``. Sign-off read 231 ps of mean clock arrival at SS, 40.7 ps
of skew between registers, 22.6 ps of port skew, 27.5 ps of clock slew at TT
(60 ps allowed), 54.9 mW and a static drop of 1.35% (1.5% allowed). The drop
rose from 1.06% with the shorter via stacks, which leaves little room for a
thinner grid.

The clock tree check passed at every corner:

====== ================= ========= ============
Corner Insertion (ps)    Skew (ps) SRAM lead (ps)
====== ================= ========= ============
SS     276.3             71.7      38.0
TT     204.9             51.6      25.5
FF     166.5             43.7      18.9
====== ================= ========= ============

With ``CLOCK_MAX_SKEW=20`` (``make clock-tree-check-negative``) the same check
fails at all three corners.

Of the 38.2 mm of routed clock wire, the nets above the leaf buffers lie 99%
on M5 to M7. The leaf nets, which reach the register clock pins, lie 37% on
M5 to M7 and the rest on M2 to M4, because the router takes them down to the
pins early. No signal wire lies above M7.

Not checked or open
-------------------

The SRAMs have only typical timing views, so every path through them is an
estimate. Their GDS is absent, so the decks treat them as black boxes taken as
their LEF pins. The DRC deck reads a sample of the windows of the die (71 of
352), not all of them. The RTL check proved all but 1,187 of 42,261 compare
points, which rest on 20,000 random cycles. The ``record`` check fails until
``runs/signoff.csv`` holds a row for this design, which takes a whole run with
``--record``.
