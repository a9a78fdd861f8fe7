Release notes
=============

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
