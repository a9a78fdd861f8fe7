First layout and sign-off of the pair
=====================================

The pair was laid out from the routed ``rau`` of 00:06 (final DEF and GDS,
the abstract and timing models of ``make views``) and its own synthesized
netlist, then timed flat and signed off. The figures below are from commit
0c9b8cb with the scripts of this record.

Pin access at the shared edge
-----------------------------

The first detailed route stopped with no way into 732 macro pins: the south
pins of both instances on M7, and those of ``u_east`` on M5. With the macro
origins at 10.8 um, neither macro stood on the pair's M6 and M7 tracks. Moving
``u_west`` to (8.64, 17.28) um, a common multiple of every track pitch, the
row height and the site width, cured it for ``u_west`` and left 327 south
pins of ``u_east`` without access. The macro is 215.622 um wide, which is no
whole number of the M5 and M7 pitches, so ``u_east`` lies 6 nm out of step
with any tracks that suit ``u_west``. A scratch copy with ``u_east`` moved
0.186 um east routed, which confirmed the cause. A second set of tracks over
the whole die did not help.

Fix: the vertical layers get the tracks of each macro over its own half
(``flow_pair/tracks.tcl``), and the pair's pins are drawn from the shapes of
the macro pins, because the pin placer snapped 133 of them back to the tracks
of ``u_west``. The route then closed with no violation. The macro width is a
fault of the floorplan of ``rau`` that every level above inherits, and the
integration notes ask for 216.000 um.

Supply joins
------------

The trial abstract, written from the final DEF, carries the M8 ends of the
macro straps as pins, and the pair carried its strip straps on to them. The
delivered abstract keeps the supply pins on M9 alone and blocks M1 to M8, so
the pair now lays a strap over each M9 pin of both macros down into the south
strip. Under ``u_east`` these straps stand 0.378 um from the pair's own
lattice, 0.62 um from the other net, and the route reported 20 spacing and 40
step faults on M9. The pair's M9 is taken out under ``u_east`` and its M8
vias are placed again under the macro straps. ``check_power_grid`` finds both
nets in one piece, and sign-off's grid check passes.

The port nets first took the buffer's name and the netlist renamed them, so
the pair's parasitics matched no pin. The port net now keeps the port's name.

Flat timing and the views
-------------------------

``make pair-flat-timing`` reads the routed macro netlist and parasitics in
both instances. The shared edge (272 paths from the east column of
``u_west`` to the west column of ``u_east``) meets timing at every corner:

.. code-block:: text

   flat: func SS shared edge setup 591.2 ps (design 38.0 ps), hold 140.8 ps (design 17.1 ps)
   flat: func FF shared edge setup 860.8 ps (design 371.9 ps), hold 65.6 ps (design 2.2 ps)
   views: func SS shared edge setup 628.6 ps (design -31.9 ps), hold 143.9 ps (design -235.5 ps)
   views: func FF shared edge setup 871.3 ps (design 219.0 ps), hold 69.5 ps (design -152.8 ps)

====== ============= ============= ============ ============
Corner Setup flat    Setup views   Hold flat    Hold views
====== ============= ============= ============ ============
SS     591.2         628.6         140.8        143.9
TT     763.4         786.5         95.1         101.0
FF     860.8         871.3         65.6         69.5
====== ============= ============= ============ ============

All figures are the worst of the 272 paths, in ps, in mode ``func``. The views
agree with flat timing within 6 ps on hold, but are 37 ps optimistic on setup
at SS and 23 ps at TT, more than the 10 ps that the specification allows.
Hold at FF sets the neighbour offset of the integration notes, so the models
are not used for it.

``rau`` was routed again at 00:47 (commit c89ae7e, a wider hold margin and
shorter supply via stacks). With that layout the flat shared edge has 625.7 ps
of setup at SS and 71.3 ps of hold at FF, and the whole pair 50.8 ps of setup
at SS and 6.3 ps of hold at FF. These are the figures of the integration
notes. The views in use were still those of the 00:06 layout, so they were
not compared again.

Flat timing also shows 15 pins of the shared edge over the slew limit at SS
(320 ps). The driver of ``thru_e_*`` in ``u_west`` is an ``INVx1`` that the
macro sized for the 3 fF load of its constraints, and it drives the wire and
hold buffers of ``u_east`` instead:

.. code-block:: text

   u_east/hold10862/A                    320.000  373.440  -53.440 (VIOLATED)
   u_west/_050873_/Y                     320.000  355.926  -35.926 (VIOLATED)

``make pair-flat-timing-negative`` cuts one bit of the shared edge in a copy
of the netlist, and the script rejects it (271 setup paths, 272 expected).

Sign-off
--------

``signoff run signoff/rau_pair.toml`` ended FAIL, with 15 checks passed and
the misses listed in ``signoff/pending``. Placement, macros, grid, routing
and LVS pass, and the routing trace finds the 272 nets joined by abutment
closed.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2430 s
           fail rule/M6.W.2: 523 of 'Max. vertical width of M6 : 640nm' at (341.58, 9.56) in rau_pair, ...
           fail rule/V7.M7.EN.1: 126 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   PASS  lvs          7 of 7 items passed, 1418 s

The DRC markers sit on the M5 to M8 via stacks of the south strip. The grid
connected M5 to M8 over the full 1.6 um of an M8 strap, which leaves M6 pads
1.5 um tall. The stacks are now held to seven cuts, as in ``rau``, and the
vias of the pair equal those of the macro. A run of placement, grid, routing
and DRC on that layout then passed, with no marker outside the rules that
stock blocks break (162 of 810 windows).

============================ ===================== =====================
Check                        Before                After
============================ ===================== =====================
pins without access          732                   0
router violations            100                   0
supply nets in one piece     no (macros apart)     yes
DRC markers, judged rules    649                   0
setup, views, SS (ps)        --                    -28.8 (thru_e port)
hold, views, SS (ps)         --                    -233.3 (input ports)
shared edge hold, flat, FF   --                    +65.6
============================ ===================== =====================

The setup and hold misses come from the constraints of the pair, not from the
layout. All registers of the pair are inside the macros, which the mean-arrival
helper leaves out, so the port budgets count from the clock at the pair's pin
while the model arcs include the macro's own insertion delay of about 250 ps.
Flat timing, where the budgets count from the mean register arrival, passes
at every corner. The pair's parasitics check fails on the 272 abutted nets,
which have no wire to extract, and the flat timing reads their parasitics from
the macro's own extraction.

Not run or not checked: the pair has no testbench, so bench, coverage,
mutants, gate simulation, power and IR drop did not run. Static drop at the
pair level is therefore unmeasured. The levels check needs a passing whole
run of ``rau``, and the latest one failed on its record check alone. The
design description of the pair lacks ``rau`` among its macros and names a
reset port that the pair does not have, and the configuration gives no
planned cell count, so the design and size checks fail too.
