Brivet-RAU integration notes
============================

``rau`` is a hard macro of 215.622 um by 153.900 um that is placed once in
every tile of the array. Neighbouring instances abut west to east, so that the
compute tiles' through bus passes from one instance to the next without a
wire. This manual gives what the chip needs to place, join, clock and power
the instances. The port behaviour is specified in the interface manual.

Views
-----

``make views`` builds the hand-off views from the routed layout, and
``make final`` the DEF and GDS.

================================ ===============================================
File                             Content
================================ ===============================================
``build/rau/final/rau.gds``      layout, SRAMs as the kit's black boxes
``build/rau/final/rau.def``      routed design
``build/rau/views/rau.lef``      abstract, signal pins on M4 to M7, supply on M9
``build/rau/views/rau_SS.lib``   timing model at SS, 0.63 V, 100 C
``build/rau/views/rau_TT.lib``   timing model at TT
``build/rau/views/rau_FF.lib``   timing model at FF
``build/rau/views/rau.v``        routed netlist
``build/rau/views/rau.spef``     parasitics of the routed netlist
``build/rau/views/rau_*.sdc``    constraints of the macro by mode
``build/rau/views/rau_pins.csv`` pin order: edge, order, name, layer, offset
================================ ===============================================

Placement and pins
------------------

Every instance is placed in orientation R0. Mirrored instances would put the
through-bus inputs on the east edge and cannot abut. The north edge has no
pins, so the tile may route over it on M8 and M9 only.

======= ======= ===================================================== ==============
Edge    Layers  Ports                                                 Offset (um)
======= ======= ===================================================== ==============
west    M4, M6  ``thru_w_data[255:0]``, ``thru_w_side[15:0]``         y 49.644 to 127.696
east    M4, M6  ``thru_e_data[255:0]``, ``thru_e_side[15:0]``         y 49.644 to 127.696
south   M5, M7  ``scan_in``, ``scan_out`` of chains 0 to 7            x 2.2 to 25.9
south   M5, M7  ``ig_valid``, ``ig_flit``, ``ig_credit``              x 47.5 to 101.3
south   M7      ``clk``                                               x 107.792
south   M5, M7  ``eg_credit``, ``eg_valid``, ``eg_flit``              x 114.3 to 183.4
south   M5, M7  ``rst_n``, ``scan_en``, chains 8 to 15                x 187.6 to 213.0
======= ======= ===================================================== ==============

The through-bus bits are counted as one bus of 272 bits, ``data[0]`` to
``data[255]`` and then ``side[0]`` to ``side[15]``. Bit *k* lies on M4 at
y = 49.644 + 0.288 *k* um when *k* is even, and on M6 at y = 49.648 + 0.288
*k* um when *k* is odd. The east pins repeat the west pins at the same
offsets and layers.

The macro width is not a whole number of the vertical track pitches (0.036 um
on M3, 0.048 um on M5, 0.064 um on M7). The tracks of two abutted instances are
therefore out of step by 18 nm on M3 and 6 nm on M5 and M7, and a router whose
tracks follow one instance cannot reach the south pins of its neighbour. The
level above must lay the vertical tracks of each instance over its own
footprint, starting at the instance origin. ``flow_pair/tracks.tcl`` does so
for the pair. A width of 216.000 um, a multiple of 1.728 um, would remove the
fault.

Abutment
--------

An instance joins its west neighbour with its west edge on the neighbour's
east edge and its south edges at the same height. Bit *k* of ``thru_e`` of the
west instance then touches bit *k* of ``thru_w`` of the east instance, on the
same layer, and the two pins form the net. No wire may be drawn between them
because the abstract blocks M1 to M8 over the whole macro. The array check
``rau_pair`` contains two instances joined this way, and its routing check
finds the 272 joined nets closed with no wire.

Through bus
-----------

Each instance registers the bus twice, in a column along the west edge and in
a column along the east edge that drives ``thru_e_*`` directly. The latency is
exactly two cycles per instance, so a beat that enters the west end of a row
of *n* instances leaves its east end 2 *n* cycles later. The bus has no
enable, no backpressure and no reset. It keeps its latency while ``rst_n`` of
any instance is asserted, and a reset of one instance never stops the bus for
the instances further east.

Clock offset between neighbours
-------------------------------

The offset *d* is the arrival of ``clk`` at the pin of the east instance less
its arrival at the pin of the west instance, at the same corner. Only paths
from the east column of the west instance to the west column of the east
instance cross the shared edge. A positive *d* costs hold on them and a
negative *d* costs setup, one picosecond for each picosecond of offset.

The limits come from the flat timing of ``rau_pair`` (``make
pair-flat-timing``), which reads the routed netlist and parasitics of the
macro in both instances, here the layout of ``rau`` routed at 00:47 with
commit c89ae7e. The pair clocks both instances over equal branches
from one root buffer, so the slack of the shared edge is the offset it still
allows. The specification's uncertainty of 35 ps for setup and 10 ps for hold
is already taken from these slacks.

===== ====== ========================== =========================
Mode  Corner Shared edge setup (ps)     Shared edge hold (ps)
===== ====== ========================== =========================
func  SS     625.7                      159.8
func  TT     792.0                      105.1
func  FF     875.9                      71.3
shift SS     9,449.7                    159.8
shift FF     9,699.9                    71.3
===== ====== ========================== =========================

The offset allowed between neighbours is therefore -625 ps <= *d* <= +71 ps.
The east instance may be clocked up to 71 ps later than its west neighbour,
which hold at FF limits, and up to 625 ps earlier. The chip tree must keep
every pair of neighbours inside that window. Note that the window is one-sided
about zero, so a tree that delays the clock from west to east along a row uses
up the hold side first.

Timing views and derates
------------------------

The timing models are written by the router at each corner from the macro's
own constraints, which carry the derates of sign-off: 5% early and late on
cells and wires, and 10% on the SRAMs, whose views are typical only. The
router writes these derates into the check arcs of a model and leaves them
out of its delay arcs.

================================= ============================ ===================
Arc of the model                  Derate inside the model      Derate of the top
================================= ============================ ===================
setup and hold at inputs          the macro's, early and late  none
pulse width and period at ``clk`` the macro's                  none
clock to output, late and early   none                         its cell derate
================================= ============================ ===================

A setup arc is the late data path inside the macro less its early clock path,
plus the setup time of the register, and a hold arc is the reverse. No derate
of the top reaches a check arc, so the model must carry both sides as flat
timing derates them. A clock to output arc holds the clock tree and the
launch path of the macro, and the top scales it with the cell derate that it
applies to every cell, which again gives the flat figure.

The top therefore applies its ordinary design-wide derates
(``set_timing_derate -early`` 0.95 and ``-late`` 1.05, on ``-cell_delay`` and
``-net_delay``), as ``rau_pair`` does, and no derate of its own to the
instances. A ``-cell_check`` derate on an instance would count the macro's
derates twice, and an instance derate that replaces the design-wide one would
take them off the clock to output arcs. A top with another design-wide factor
scales the clock to output arcs with it, while the check arcs keep 5%.

Models written from the same layout with and without the derate lines in
their constraints differ as follows:

====== ===================== ===================== ================
Corner Setup arcs            Hold arcs             Clock to output
====== ===================== ===================== ================
SS     +12.2 to +28.9 ps     +12.9 to +24.0 ps     0.0 ps
TT     +9.3 to +21.2 ps      +9.7 to +17.8 ps      0.0 ps
FF     +7.7 to +16.6 ps      +8.0 to +14.1 ps      0.0 ps
====== ===================== ===================== ================

``make views-check`` holds the models to this convention. It times every port
arc of each model as the only instance of a top, under the design-wide
derates of the pair's constraints, against flat timing of the macro. It then
times each of the 272 shared-edge paths of ``rau_pair`` in setup and hold
with the models against flat timing of the pair, which reads the netlist and
parasitics delivered with the models. Every figure must agree within 10 ps.
The run on ``rau`` routed at 00:47 (commit c89ae7e) gave these largest
differences, as the model less flat timing for the 3,388 port arcs of each
corner, and as the slack with the models less the flat slack on the shared
edge:

====== ====== ====== ============ ============ ============ ============
Corner Setup  Hold   Clock to     Clock to     Shared edge  Shared edge
                     output late  output early setup        hold
====== ====== ====== ============ ============ ============ ============
SS     0.0    0.0    -1.4         -1.4         -5.4         +5.5
TT     0.0    0.0    -0.9         -1.0         -5.2         +4.7
FF     0.0    0.0    -0.8         -0.7         -5.2         +4.6
====== ====== ====== ============ ============ ============ ============

All figures are in ps. The worst shared-edge slack is 622.5 ps of setup at SS
with the models against 625.7 ps flat, and 71.4 ps of hold at FF against
71.3 ps. An SS model written without the derates fails both parts. Its setup
and hold arcs read up to 24.9 ps and 18.7 ps below flat timing, and the shared
edge shows up to 18.4 ps more setup slack and 23.9 ps more hold slack than
flat timing.

The first timing of the pair read the models 37 ps optimistic in setup at SS.
That was not reproduced. With the models and flat timing taken from the same
layout, either the one of 00:06 whose netlist and parasitics were delivered
with those models or the one of 00:47, every shared-edge path agrees within
6 ps.

Not checked:

- the scan shift mode, since the models hold ``scan_en`` at 0,
- port arcs at input slews and output loads other than the check's (no input
  drive, 3 fF plus the pin capacitance), except on the shared edge, whose
  slews reach 350 ps at SS,
- the port paths of the pair, whose budgets follow the pair's constraints,
- the sign-off timer, since the router times both sides of the comparison.

Figures through the SRAMs rest on their typical view and are estimates.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, vertical straps 1.6 um wide at
a pitch of 10.8 um, from y = 1.071 to 152.829 um. ``VSS`` is centred at
x = 3.08 + 10.8 *n* um and ``VDD`` at x = 5.68 + 10.8 *n* um, for *n* from 0
to 19. The chip grid must join each of these straps. Under them, horizontal
M8 straps of the same width and pitch run over the full width of the macro,
``VSS`` centred at y = 3.08 + 10.8 *n* um and ``VDD`` at y = 5.68 + 10.8 *n*
um. They sit at the same offsets on the west and east edges, so the M8 straps
of abutted instances join in the GDS. The abstract lists the supply pins on
M9 alone, so the level above cannot connect to the M8 ends and must feed the
macro over M9.

The static drop allowed to the level above is 0.5% per rail, and 1.5% inside
the macro.

Array check
-----------

``rau_pair`` (``make pair-layout``) places the two instances ``u_west`` and
``u_east`` side by side and adds strips for its own port buffers, because
every switching port of a level must meet exactly one buffer.

============================ ============================================
Item                         Value
============================ ============================================
die                          448.524 um x 171.180 um
west and east strips         8.64 um each, 272 buffers each
south strip                  17.28 um, 652 buffers and the clock buffers
macro origins                (8.64, 17.28) and (224.262, 17.28) um
============================ ============================================

The width is the two macros and the two strips (8.64 + 2 x 215.622 + 8.64
um), and the height is the macro and the south strip (17.28 + 153.9 um). A
strip of 8.64 um is the smallest common multiple of the routing pitches,
rows and sites, so the pins of ``u_west`` stay on the pair's tracks. The
south strip is two such steps tall so that it holds one ``VSS`` and ``VDD``
pair of M8 straps (at y = 9.56 and 12.16 um) on the lattice of the macros,
with the port buffers in 60 rows beside them. Each pair port faces the macro
pin that it serves, on the same layer. ``clk`` enters at the shared edge and
drives two branch buffers under the clock pins of the macros over equal
wires.

The pair's grid has M1 and M2 rails, M5 straps and M8 straps in the strips.
Each M9 pin of a macro gets a pair strap of its own width from the south strip
up to the end of the pin, with M8 to M9 vias where it crosses the south M8
straps, and every M9 strap is a supply pin of the pair.
