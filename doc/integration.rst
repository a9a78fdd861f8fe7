Brivet-RAU integration notes
============================

``rau`` is a hard macro of 216.000 um by 153.900 um that is placed once in
every tile of the array. Neighbouring instances abut west to east, so that the
through bus of the compute tiles passes from one instance to the next without
a wire. These notes give what the chip needs to place, join, clock, reset,
power and time the instances. The port behaviour is specified in the interface
manual.

Unless a figure names another run, the figures here come from the runs of
release 1.7 (run record Clean idle block), on the final layout of the macro
that the section describes.

Views
-----

``make views`` builds the hand-off views from the routed layout, and ``make``
on a clean checkout builds the layout and the views. Nothing below is
committed.

================================== ===============================================
File                               Content
================================== ===============================================
``build/rau/final/rau.gds``        layout, with the kit's cell layouts merged in
                                   and the SRAMs as the kit's black boxes
``build/rau/final/rau.def``        routed design
``build/rau/views/rau.lef``        abstract: outline, signal pins, supply pins on
                                   M9, M1 to M8 blocked over the whole macro
``build/rau/views/rau_SS.lib``     timing model at SS (0.63 V, 100 C)
``build/rau/views/rau_TT.lib``     timing model at TT (0.70 V, 25 C)
``build/rau/views/rau_FF.lib``     timing model at FF (0.77 V, 0 C)
``build/rau/views/rau.v``          routed netlist, SRAMs as instances
``build/rau/views/rau_SS.spef``    parasitics of the routed netlist at SS, and
                                   ``rau_TT.spef`` and ``rau_FF.spef``; the kit has
                                   one set of extraction rules, so the three are
                                   one extraction (also ``rau.spef``)
``build/rau/views/rau_func.sdc``   constraints of the functional mode
``build/rau/views/rau_shift.sdc``  constraints of the scan shift mode
``build/rau/views/rau_views.sdc``  constraints from which the models are written
``build/rau/views/rau_pins.csv``   pin order: edge, order, pin, direction, layer,
                                   offset and width
================================== ===============================================

Release 1.2 is the ECO of release 1.1 that adds status register 5. Its views
are built by the same rules from the ECO layout, under ``build/eco/final`` and
``build/eco/views`` with the same file names. Pins, pin order and outline are
those of release 1.1 (``make eco-checks`` compares them), so an array laid
out with release 1.1 takes release 1.2 in its place.

Each timing model is written in a session of its own corner, so that no
corner's delays reach another's model. The models carry one set of parasitics,
extracted from the routed layout, at every corner.

Outline and grid
----------------

The die is 216.000 x 153.900 um with its origin at the lower left corner, and
the core lies 1.08 um inside each edge. The width is 25 x 8.64 um, and 8.64 um
is a whole number of every vertical track pitch of the kit (0.036 um on M2 to
M4, 0.048 um on M5 and M6, 0.064 um on M7, 0.080 um on M8 and M9) and of the
0.054 um site. The height is 570 rows of 0.270 um. An instance placed at an
x origin that is a multiple of 8.64 um and a y origin that is a multiple of
0.270 um therefore has its pins on the tracks of the level above, and so has
each of its neighbours.

Every instance is placed in orientation R0. A mirrored instance would put the
through-bus inputs on the east edge and cannot abut. The north edge has no
pins.

Pins
----

============ ============== ===================================================== ======================
Edge         Layers         Ports                                                 Offset (um)
============ ============== ===================================================== ======================
west         M4, M6         ``thru_w_data[255:0]``, ``thru_w_side[15:0]``         y 49.644 to 127.696
east         M4, M6         ``thru_e_data[255:0]``, ``thru_e_side[15:0]``         y 49.644 to 127.696
south        M5, M7         ``scan_in[15:0]``, ``scan_out[15:0]``                 x 2.192 to 213.804
south        M5, M7         ``ig_flit``, ``ig_valid``, ``ig_credit``              x 47.532 to 101.388
south        M7             ``clk``                                               x 107.984
south        M5, M7         ``eg_flit``, ``eg_valid``, ``eg_credit``              x 114.540 to 182.988
south        M5, M7         ``rst_n``, ``scan_en``                                x 187.920, 187.980
top          M9             ``VDD``, ``VSS``                                      see Power
============ ============== ===================================================== ======================

Scan chains 0 to 7 have their pins at the west end of the south edge and
chains 8 to 15 at the east end. ``rau_pins.csv`` lists every pin. Chains hold
851 or 852 flip-flops in release 1.1. The ECO of release 1.2 links its 12 new
flip-flops into the shortest chains, so that chains 6, 7, 10, 11 and 13 hold
853 flip-flops and the others 852. A test program for release 1.2 reads the
chains from its chain list (``build/eco/phys/eco_scan_chains.txt``).

The through-bus bits are counted as one bus of 272 bits, ``data[0]`` to
``data[255]`` and then ``side[0]`` to ``side[15]``. Bit *k* lies on M4 at
y = 49.644 + 0.288 *k* um when *k* is even, and on M6 at y = 49.648 + 0.288
*k* um when *k* is odd. The east pins repeat the west pins at the same
offsets, layers and widths, and the target check holds all 272 pairs to that.

Abutment
--------

An instance joins its west neighbour with its west edge on the neighbour's
east edge and its south edges at the same height. Bit *k* of ``thru_e`` of the
west instance then touches bit *k* of ``thru_w`` of the east instance, on the
same layer, and the two pins form the net. No wire may be drawn between them,
because the abstract blocks M1 to M8 over the whole macro.

Each ``thru_e`` pin is driven by one cell beside the pin, sized for a load of
3 fF. Each ``thru_w`` pin meets exactly one buffer beside the pin, with any
hold delay behind that buffer, so the pin loads its neighbour's driver with
0.61 to 1.09 fF in the models of all three corners (the target check holds
this under 3 fF). Flat timing of two abutted instances finds no slew,
capacitance or fanout violation on the joined nets at SS, TT or FF.

Extraction of a level above sees no wire on a joined net, so the sign-off
command reports the 272 nets of each shared edge without parasitics. Their
wire lies inside the two macros and is in each macro's own parasitics, which
flat timing reads.

Through bus
-----------

Each instance registers the bus twice, in a column along the west edge and in
a column along the east edge whose registers drive ``thru_e_*``. The latency
is exactly two cycles per instance, so a beat that enters the west end of a
row of *n* instances leaves its east end 2 *n* cycles later. The bus has no
enable, no backpressure and no reset, and its registers are not clock gated.
It keeps its latency while ``rst_n`` of any instance is asserted. The test
bench of the pair checks every beat in every cycle, reset cycles included.

Clock
-----

``clk`` enters on M7 at the middle of the south edge. The macro holds its own
tree, with the SRAM clock pins fed ahead of the registers because the SRAM
inputs need more hold than a register's clock-to-output gives at FF. The
figures below are from ``make clock-tree-check`` on the final layout of
``rau_eco2``, with extracted parasitics, and count the 13,688 sinks (13,678
registers and the 10 SRAM clock pins) from the ``clk`` pin. Insertion and skew
are read in the functional mode. The check also reads the late transition at
every pin of the tree, which is the ``clk`` pin, the inputs and outputs of the
clock buffers, inverters and clock gates, and the sinks, at each corner in
both the functional and the shift mode, and fails when any of them exceeds the
slew limit of the specification. The slew is the same in both modes.

====== ================ ========== ====================== ====================
Corner Insertion (ps)   Skew (ps)  SRAM clock pins ahead  Clock slew, worst
                                   of the mean register   pin of the tree (ps)
                                   arrival (ps)
====== ================ ========== ====================== ====================
SS     280.2            74.5       25.6                   54.6
TT     211.2            57.9       16.3                   46.0
FF     173.2            49.9       11.5                   43.1
====== ================ ========== ====================== ====================

The tree is release 1.1's, with the repeaters that the ECO's clock slew
stage added in front of the SRAM clock buffers on long leaf nets and in
front of the far loads of some gated subtrees (specification, section Idle
flush ECO, ECO steps).

The timing models carry this insertion delay inside their arcs, so the level
above times the macro from its ``clk`` pin. A level whose own ports face the
registers of the instances, as the router's do, counts its port budgets from
their mean clock arrival: ``rau_pair`` does this with a virtual clock whose
latency is the mean arrival at the registers of both instances, timed flat at
each corner (SS 288.6 ps, TT 215.2 ps, FF 174.4 ps for two ``rau_eco2``
instances, which includes the pair's own clock buffers).

Clock offset between neighbours
-------------------------------

The offset *d* is the arrival of ``clk`` at the pin of the east instance less
its arrival at the pin of the west instance, at the same corner. Only paths
from the east column of the west instance to the west column of the east
instance cross the shared edge. A positive *d* costs hold on them and a
negative *d* costs setup, one picosecond for each picosecond of offset.

The limits come from the flat timing of two abutted ``rau_eco2`` instances
(``make eco2-checks``, which runs ``pair-flat-timing``), which reads the
routed netlist and parasitics of the macro in both instances. The pair clocks both instances over equal branches
from one root buffer, so the slack of the shared edge is the offset it still
allows. The uncertainty of the specification (35 ps for setup and 10 ps for
hold) is already taken from these slacks.

===== ====== ========================== =========================
Mode  Corner Shared edge setup (ps)     Shared edge hold (ps)
===== ====== ========================== =========================
func  SS     643.4                      134.6
func  TT     795.5                      83.6
func  FF     882.2                      53.7
shift SS     9,467.4                    134.6
shift FF     9,706.2                    53.7
===== ====== ========================== =========================

The offset allowed between neighbours is therefore -643 ps <= *d* <= +53 ps.
The east instance may be clocked up to 53 ps later than its west neighbour,
which hold at FF limits, and up to 643 ps earlier. The chip tree must keep
every pair of neighbours inside that window. The window is one-sided about
zero, so a tree that delays the clock from west to east along a row uses up
the hold side first.

Reset
-----

Each instance has its own ``rst_n``, synchronous and active low, and is reset
alone or with others. The minimum reset length is three cycles of ``clk``.
During a reset the instance drops ``ig_credit`` and ``eg_valid`` from the
second cycle with ``rst_n`` at 0, discards ingress flits and loses every
pending sum. After reset it accepts the first ingress flit three cycles after
``rst_n`` returns to 1. The interface manual gives the cycles. The router's
ends of both links must be reset in the same cycles as ``rst_n``, because a
reset returns four new ingress credits and clears the instance's egress credit
count. A router that kept its credit state would overrun the ingress buffer,
losing add-stores or applying them twice, or would never return another
egress credit, which stops egress. A reset of one instance does not reach its
neighbours, and the through bus passes every instance in reset with its
latency of two cycles. ``rst_n`` has the router's input budget of 470 ps,
measured from the mean register arrival.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9: vertical straps 1.6 um wide at
a pitch of 10.8 um over the full height of the core. ``VSS`` is centred at
x = 3.08 + 10.8 *n* um and ``VDD`` at x = 5.68 + 10.8 *n* um, for *n* from 0
to 19. The chip grid must join each of these straps from M9 or above. Under
them, horizontal M8 straps of the same width and pitch run over the full
width of the macro, ``VSS`` centred at y = 3.08 + 10.8 *n* um and ``VDD`` at
y = 5.68 + 10.8 *n* um, for *n* from 0 to 13. They sit at the same offsets on
the west and east edges, so the M8 straps of abutted instances join in the
GDS, but the abstract gives the supply pins on M9 alone.

Inside the macro the grid has M1 and M2 rails, M5 straps every 2.7 um that
also reach the M4 supply pins of the SRAMs, and the M8 and M9 mesh. The static
drop is 2% of the supply per rail in all, of which the macro takes 1.5% and
the level above 0.5%. The macro's own drop, fed from its M9 pins with ideal
supplies at its workload power, is given in the README. The worst drop lies
at the top rows of the bank channels, about 9 um above the last M8 pair,
beside the data SRAM pins. The array check counts each instance at the power
of the macro's own run and measures the drop of its own level. In the array
checks of release 1.7, for two ``rau_eco2`` (``rau_pair_eco2``) that is 111.9 mW at TT on the pair's workload
(55.77 mW each), and 0.117% of the supply (0.82 mV) at the pair's clock root
buffer against that level's 0.5%, fed from the pair's M9 pins with ideal
supplies; for two ``rau_1ghz_eco`` (``rau_pair_1ghz_eco``), 131.0 mW (65.33 mW
each) and 0.137% (0.96 mV).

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
scales the clock to output arcs with it, while the check arcs keep 5%. Each
model states the convention in its library comment.

Models written from one layout with and without the derate lines in their
constraints differ as follows (layout of ``rau`` routed at 00:47 on
2026-12-24, commit c89ae7e):

====== ===================== ===================== ================
Corner Setup arcs            Hold arcs             Clock to output
====== ===================== ===================== ================
SS     +12.2 to +28.9 ps     +12.9 to +24.0 ps     0.0 ps
TT     +9.3 to +21.2 ps      +9.7 to +17.8 ps      0.0 ps
FF     +7.7 to +16.6 ps      +8.0 to +14.1 ps      0.0 ps
====== ===================== ===================== ================

``make views-check`` holds the models to this convention. It times every port
arc of each model (3,388 at each corner) as the only instance of a top, under
the design-wide derates of the pair's constraints, against flat timing of the
macro. It then times each of the 272 shared-edge paths of ``rau_pair`` in
setup and hold with the models against flat timing of the pair, which reads
the netlist and parasitics delivered with the models. Every figure must agree
within 10 ps. The largest differences, as the model less flat timing for the
port arcs and as the slack with the models less the flat slack on the shared
edge, are:

====== ====== ====== ============ ============ ============ ============
Corner Setup  Hold   Clock to     Clock to     Shared edge  Shared edge
                     output late  output early setup        hold
====== ====== ====== ============ ============ ============ ============
SS     0.0    0.0    -1.5         -1.4         +0.5         -0.6
TT     0.0    0.0    -0.9         -0.8         +0.4         -0.6
FF     0.0    0.0    -0.7         -0.7         +0.4         -0.3
====== ====== ====== ============ ============ ============ ============

All figures are in ps. An SS model written without the derates fails both
parts of the check (1,460 port arcs, and all 544 shared-edge checks by up to
22.7 ps), as does a model with one hold arc raised by 20 ps.

Arithmetic exception status
---------------------------

From release 1.2, status register 5 reports a NaN sum (bit 0) and an
overflow (bit 1) in the sums that the block forms, which home memory cannot
see, since it receives only combined sums. Both bits are sticky, cleared by
reset and by the status read of register 5 that returns them, and an
exception that arrives with that read stays for the next one. Software that
needs every exception of the add-stores sent so far sends a flag store and
then reads register 5. The interface manual gives the rules and cycles
(section Arithmetic exceptions). Release 1.1 reads 0 from register 5.

1 GHz speed grade
-----------------

The 1 GHz speed grade is a faster bin of the macro for a 1,000 ps clock. Its
layout was made for release 1.3 (``rau_1ghz``, synthesized for 1,000 ps with
SLVT cells on 8.27% of its logic), and the grade delivered now is that layout
with the ECO of the idle-flush, pending-sums and clean-idle patches,
``rau_1ghz_eco``. It
has the function, the outline, the pins, their layers and the pin order of
``rau_eco2``, so it takes the same tile slot, and its LEF compares equal to
release 1.1's pin for pin (873 pins and 967 pin-order rows). ``make
1ghz-eco-final 1ghz-eco-views`` builds it:

======================================= ===============================================
File                                    Content
======================================= ===============================================
``build/rau_1ghz_eco/final/rau.gds``    layout
``build/rau_1ghz_eco/final/rau.def``    routed design
``build/rau_1ghz_eco/views/``           abstract, timing models at SS, TT and FF,
                                        netlist, parasitics, the grade's
                                        constraints under the names
                                        ``rau_func.sdc`` and ``rau_views.sdc``,
                                        ``rau_shift.sdc``, and the pin order
======================================= ===============================================

The chip clocks a row of grade instances at 1,000 ps, with the port budgets
of the interface scaled to that period (constraints notes, section The 1 GHz
speed grade). The grade delivered is ``rau_1ghz_eco`` (section Delivered
macros), whose clock tree check, with the same kinds of sinks as
``rau_eco2``, gives:

====== ================ ========== ====================== ====================
Corner Insertion (ps)   Skew (ps)  SRAM clock pins ahead  Clock slew, worst
                                   of the mean register   pin of the tree (ps)
                                   arrival (ps)
====== ================ ========== ====================== ====================
SS     279.3            74.6       18.2                   58.8
TT     205.7            53.5       10.5                   46.1
FF     165.0            42.3       6.7                    42.7
====== ================ ========== ====================== ====================

The tree is release 1.3's, with the repeaters of the ECO's clock slew stage,
as for ``rau_eco2``. The mean register arrival of two abutted
``rau_1ghz_eco`` instances, timed flat, is 290.6 ps at SS, 216.2 ps at TT and
174.6 ps at FF. Flat timing of the pair
(``make 1ghz-eco-checks``) gives the shared edge +521.8 ps of setup at SS and
+55.2 ps of hold at FF (+83.8 ps at TT), so the offset between neighbouring
grade instances must stay within -521 ps <= *d* <= +55 ps. Only two grade
instances were timed together; a row that mixes the grades was not.

The grade's SRAM power at 1 GHz is taken as 3.53 mW for each data SRAM and
1.42 mW for each tag SRAM (the specification's figures scaled by 1,000/850).

Four-bank derivative
--------------------

``rau_4bank`` is the delivered function with four banks and eight SRAMs, at
850 MHz, for the smaller tile slot of a cost-reduced part (specification,
section Four-bank derivative). Its cell, its Liberty libraries, its netlist
top and its GDS top are all named ``rau_4bank``, and its hand-off netlist is
flat, so that it can share a library with ``rau``. It has the ports, modes
and port budgets of the 850 MHz macro, and an outline and pin positions of
its own, so it does not abut a five-bank instance. ``make deriv-final
deriv-views`` builds it:

========================================== ======================================
File                                       Content
========================================== ======================================
``build/rau_4bank/final/rau_4bank.gds``    layout
``build/rau_4bank/final/rau_4bank.def``    routed design
``build/rau_4bank/views/rau_4bank.lef``    abstract, supply pins on M9, M1 to M8
                                           blocked
``build/rau_4bank/views/``                 timing models ``rau_4bank_SS.lib``,
                                           ``rau_4bank_TT.lib`` and
                                           ``rau_4bank_FF.lib``, netlist
                                           ``rau_4bank.v``, parasitics, the
                                           release's constraints as
                                           ``rau_4bank_func.sdc``,
                                           ``rau_4bank_shift.sdc`` and
                                           ``rau_4bank_views.sdc``, and the pin
                                           order ``rau_4bank_pins.csv``
========================================== ======================================

The die is 190.080 x 136.890 um (22 x 8.64 um wide), with the core 1.08 um
inside each edge, so abutted derivatives share their tracks as the release's
instances do. The 272 through-bus bits lie on M4 and M6 at identical heights
on the west and east edges, within the SRAM band, and the M8 straps meet both
edges at the same heights. The router, clock, reset and scan pins are on the
south edge, and the north edge has none.

The figures below come from ``make deriv-checks`` on the derivative's final
layout. Every port arc of the three models lies within 0.5 ps of flat
timing, and every path of the shared edge within 0.5 ps. The clock tree
check counts 11,164 sinks (11,156 registers and the 8 SRAM clock pins):

====== ================ ========== ====================== ====================
Corner Insertion (ps)   Skew (ps)  SRAM clock pins ahead  Clock slew, worst
                                   of the mean register   pin of the tree (ps)
                                   arrival (ps)
====== ================ ========== ====================== ====================
SS     263.4            66.6       29.0                   59.9
TT     195.3            48.6       18.3                   53.1
FF     157.7            38.9       12.4                   51.1
====== ================ ========== ====================== ====================

The mean register arrival of two abutted derivatives, timed flat, is 277.2 ps
at SS, 206.7 ps at TT and 167.5 ps at FF. Flat timing of the pair gives the
shared edge +722.8 ps of setup at SS and +52.6 ps of hold at FF (+80.5 ps at
TT), so the clock offset between neighbouring derivatives must stay within
-722 ps <= *d* <= +52 ps. The pair ``rau_pair_4bank`` is 397.440 x 154.170
um, built by the rules of section Array check. Two abutted derivatives drew
89.7 mW at TT on the workload in the pair's array check of release 1.7, with a
static drop of 0.138% (0.97 mV) at the pair's level. Each macro draws 44.7 mW
in its own run, with 0.49% of static drop inside it.

The derivative delivered now is laid out from the RTL with all four patches
(section Delivered macros). Its outline, pins, pin order and file names are
those of release 1.4, so a floorplan made with release 1.4's abstract takes
it unchanged.

Delivered macros
----------------

Chip integration takes three macros, all with the function of the interface
manual, that is the frozen RTL with the exception-status, idle-flush,
pending-sums and clean-idle patches:

============================ ============================== ==================================
Macro                        Layout                         Built by
============================ ============================== ==================================
``rau`` of ``rau_eco2``      ECO on release 1.2's routed    ``make eco2-final eco2-views``
                             ``rau_eco``, 850 MHz           (``build/rau_eco2/final``, ``views``)
``rau`` of ``rau_1ghz_eco``  ECO on release 1.3's routed    ``make 1ghz-eco-final 1ghz-eco-views``
                             ``rau_1ghz``, 1 GHz            (``build/rau_1ghz_eco/final``, ``views``)
``rau_4bank``                laid out from the RTL, four    ``make deriv-final deriv-views``
                             banks, 850 MHz                 (``build/rau_4bank/final``, ``views``)
============================ ============================== ==================================

The two five-bank macros keep the cell name ``rau``, the outline, every pin,
the pin order and the placement of every cell of their start (the sign-off's
frozen check), so an array laid out with release 1.2 or 1.3 takes them in
place. The derivative keeps release 1.4's pins and pin order. The timing
models, netlist, parasitics and GDS of each change and must be taken
together. Each five-bank macro has 41 flip-flops more than its start, which
join the 16 scan chains, so that every chain is 854 or 855 flip-flops long: a
tester program for an earlier macro must be generated again.

Each macro's clock tree, from its own final layout, and the clock offset
allowed between two abutted instances of it, from their flat timing:

============== ====== ============ ========== ========== ========== ===================
Macro          Corner Insertion    Skew (ps)  SRAM lead  Clock      Shared edge setup /
                      (ps)                    (ps)       slew (ps)  hold (ps)
============== ====== ============ ========== ========== ========== ===================
rau_eco2       SS     280.2        74.5       25.6       54.6       643.4 / 134.6
rau_eco2       TT     211.2        57.9       16.3       46.0       795.5 / 83.6
rau_eco2       FF     173.2        49.9       11.5       43.1       882.2 / 53.7
rau_1ghz_eco   SS     279.3        74.6       18.2       58.8       521.8 / 129.9
rau_1ghz_eco   TT     205.7        53.5       10.5       46.1       662.1 / 83.8
rau_1ghz_eco   FF     165.0        42.3       6.7        42.7       740.0 / 55.2
rau_4bank      SS     263.4        66.6       29.0       59.9       722.8 / 123.9
rau_4bank      TT     195.3        48.6       18.3       53.1       855.9 / 80.5
rau_4bank      FF     157.7        38.9       12.4       51.1       927.5 / 52.6
============== ====== ============ ========== ========== ========== ===================

The clock offset *d* between neighbours (section Clock offset between
neighbours) must stay within -643 ps <= *d* <= +53 ps for ``rau_eco2``,
-521 ps <= *d* <= +55 ps for ``rau_1ghz_eco`` and -722 ps <= *d* <= +52 ps for
``rau_4bank``. Every macro's clock slew is within the specification's 60 ps
at SS, TT and FF in both modes.

Idle flush and window writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle flush count runs over quiet cycles only, so an idle flush starts
once every add-store of the flits before the idle period has been written,
and no idle flush falls due while a flag store is in progress. An idle period
starts a pass only while a line is dirty, so a flag store into an idle block
with no dirty line leaves in cycle 265 at every idle flush count, also right
after another flag store, a configuration write or a status read. A flag
store that arrives while an idle flush pass sweeps dirty lines waits for that
pass, up to about 256 cycles more. A window write keeps the running epoch
period, or shortens it to a smaller window, so software may write its
configuration at every job start. The interface manual gives the rules and
bounds (sections Flag stores, Configuration registers and Idle flush).

Earlier macros, ``rau`` of releases 1.1 to 1.5 and the derivatives of
releases 1.4 and 1.5, can leave sums pending for good: after window writes
less than a window apart, behind a flag store, behind same-address
add-stores, or after a wait for eviction room. Software that needs every sum
at home memory within a bounded time sends a flag store to them. The macros
of release 1.6 start an idle flush pass over a clean block after a flag store,
a configuration write or a status read, so a flag store that follows within
the pass leaves up to 253 cycles late (518 cycles after its flit).

Estimates
---------

The SRAMs have one typical timing view, which serves every corner with a 10%
derate each way, and no layout. Every path that starts or ends at an SRAM pin
is therefore an estimate, and so are the SRAM share of power (3.0 mW for each
data SRAM and 1.2 mW for each tag SRAM, as the specification gives them) and
the static drop that rests on it. The DRC and LVS decks take the SRAMs as
black boxes at their LEF pins.

Not checked
-----------

- The scan shift mode of the timing models, which hold ``scan_en`` at 0.
- Port arcs at input slews and output loads other than those of the views
  check (no input drive, 3 fF plus the pin), except on the shared edge.
- A mirrored or rotated instance.
- A row of more than two instances. The pair holds one shared edge, and the
  through bus and the M8 straps repeat at every edge.
- Dynamic drop and electromigration.

Array check
-----------

``rau_pair`` (``make pair-layout``) places the two instances ``u_west`` and
``u_east`` side by side and adds strips for its own port buffers, because
every switching port of a level must meet exactly one buffer.

============================ ============================================
Item                         Value
============================ ============================================
die                          449.280 um x 171.180 um
west and east strips         8.64 um each, 272 buffers each
south strip                  17.28 um, 652 buffers and the clock buffers
macro origins                (8.64, 17.28) and (224.64, 17.28) um
============================ ============================================

The width is the two macros and the two strips (8.64 + 2 x 216.000 + 8.64
um), and the height is the macro and the south strip (17.28 + 153.9 um).
Every strip is a whole number of 8.64 um steps, so both instances and the
pair's own pins lie on one set of tracks, which the kit's track script lays
over the whole die. The south strip holds one ``VSS`` and ``VDD`` pair of M8
straps (at y = 9.56 and 12.16 um) on the lattice of the macros, with the port
buffers in 60 rows beside them. Each pair port faces the macro pin that it
serves, on the same layer and with the same width, so the pair keeps the
macro's pin order. ``clk`` enters at the shared edge and drives two branch
buffers under the clock pins of the macros over equal wires.

The pair's grid has M1 and M2 rails, M5 straps and M8 straps in the strips.
Each M9 pin of a macro gets a pair strap of its own width from the south strip
up to the end of the pin, with M8 to M9 vias where it crosses the south M8
straps, and every M9 strap is a supply pin of the pair.
