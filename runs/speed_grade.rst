Speed grade
===========

``rau_1ghz`` is the release 1.2 function laid out again for a 1,000 ps clock
in the outline and pins of release 1.1 (block specification, section 1 GHz
speed grade). The RTL, the testbench and the patch are those of ``rau_eco``.
This record follows the grade from its plan to its first sign-off. Timing is
setup at SS unless a line says otherwise; "flow" figures come from the
layout flow's own extraction and timing, "sign-off" figures from the sign-off
command.

Plan and review
---------------

The plan took its worst paths from the routed ``rau_eco`` of the release 1.2
whole run, timed at SS under the grade's constraints (``make grade-study``)::

   paths: SS setup WNS -131.8 ps, TNS -74681.1 ps, hold WNS 24.5 ps
   2000 paths read, 1392 ends under 0.0 ps
     -131.8    478  u_dispatch.g_divided.held_bank_q[*] -> g_bank[*].u_bank.u_queue.g_entry[*].stored[*]
     -131.0     72  g_bank[*].u_bank.wb_data[*] -> g_bank[*].u_bank.u_adder.stage_sum[*]
     -129.3     65  g_bank[*].u_bank.a1_word_select[*] -> g_bank[*].u_bank.u_adder.stage_sum[*]
     -113.0     11  g_bank[*].u_bank.u_evict.g_entry[*].stored[*] -> u_egress.flit_q[*]
      -85.2    620  g_bank[*].u_bank.u_adder.stage_sum[*] -> g_bank[*].u_bank.wb_data[*]

Two synthesis trials of the patched RTL against the grade's constraints
settled the means before layout. With LVT cells alone the estimate missed
1,000 ps by 166 ps (51,612 cells). With LVT and SLVT logic cells, LVT
flip-flops, it met the clock with 8 ps to spare, with 5,547 SLVT cells of
49,705 (11.2%). The grade's synthesis is the second.

The plan was reviewed from the requirements, the request and the plan alone.
The review found 14 faults, none high (DR-40 to DR-53). It corrected the
stage budget (rising setup and the tree's cost leave about 770 ps), added the
budgets of clock-gate enables and SRAM pins, put the port table on one
convention, and asked for the drop, the SLVT fillers and the shared-edge
offset to be derived. No fault changed the means.

Layout runs
-----------

Each run is the whole flow from the grade's netlist, judged at placement and
global route before detailed routing. The flow takes about ten minutes at
eight threads, so each fix went into a new run from the floorplan.

========================== ========== ========== ========== ========== ========== ==========
Run                        Placed     Tree       Global     Routed,    Hold FF,   SLVT
                                                 route      flow       flow
========================== ========== ========== ========== ========== ========== ==========
1, fillers of LVT only     +41.4      +34.6      +7.2       stopped    --         11.0%
                                                                                  placed
1b, SLVT fillers           +41.4      +34.6      +7.2       +16.8      +6.5       5.4%
2, port buffers kept       +41.4      +38.5      +23.5      +21.1      +2.7       --
3, hold repair on the      as 2       as 2       as 2       +21.1      +9.0       --
routed database
4, release 1.1's pins      +48.8      +10.3      +10.1      +14.4      -7.2,      8.3%
                                                                       +8.1 after
                                                                       repair
========================== ========== ========== ========== ========== ========== ==========

Placed timing is with ideal clocks, scan flip-flops, clock gates, the 5%
derates and the uncertainty; every run met the plan's gate of 50 ps (5% of
the period) with room, and no global route overflowed. Detailed routing left
no violation in any run.

What failed on the way:

- Run 1 stopped in the filler step (``DPL-0050``, no fillers for the SLVT
  implant). The grade's settings add the SLVT fillers.
- Run 1b passed timing in sign-off (``--only slack,electrical``) but failed
  ``electrical``: ``ig_valid`` met an AND gate with no buffer, since setup
  repair had taken its port buffer out. The grade now keeps port buffers from
  repair, and the flow gives a buffer to any input that meets one logic gate.
  The first form of that rule also took hold delay cells and flip-flops for
  logic: it stopped on ``ODB-0440`` where a port already had a buffer behind a
  hold cell, and it changed release 1.1's DEF by buffering 17 inputs that meet
  a flip-flop. It now passes buffers, delay cells and sequential cells, and
  release 1.1's and release 1.2's final DEFs rebuild byte for byte.
- Run 2 met setup with +26.3 ps in sign-off, but hold at FF was +3.0 ps, on
  ``scan_in[5]`` into an ingress entry, under the plan's 5 ps. The grade gains
  a stage on the routed and extracted database that reads SS, TT and FF and
  pads the ends under 8 ps with delay cells, locks every routed cell, routes
  the touched nets again and extracts once more (run 3: 5 delay cells, 10
  nets).
- Run 3's sign-off found 284 south pins and 259 pin-order rows different
  from release 1.1 (``frozen``, ``pins`` and ``pin_order``): the pin placer
  follows the netlist. The floorplan now places every signal pin from a table
  read off release 1.1's final DEF (``scripts/release_pins.py``), which gives
  exactly its layers and boxes. The first form set the status FIXED, which the
  database names FIRM.
- With those pins, global route stopped on the project's port rule: after
  repair ``scan_en`` met a gate. The buffer that an input meets is now kept
  from repair in the grade as well.
- During run 3 the shared-edge views check failed by up to 41.6 ps a bit,
  because the views folder still held the netlist and parasitics of run 1b
  beside the models of run 3. The rule that copies a new layout now removes
  those copies and the pair's timing (the ECO rule had the same fault, and
  gets the same fix).

Run 4 is the grade. Release 1.1's pins moved the ingress and egress cones
against run 3, so the tree cost more (+10.3 ps after it), and routing left
hold at FF at -7.2 ps, again on scan inputs (``scan_in[4]`` into a queue
entry). The hold stage added 11 delay cells and routed 22 nets again::

   hold eco: routed and extracted, hold SS 4.8 ps, TT -3.8 ps, FF -7.2 ps, setup at SS 14.4 ps
   hold eco: 11 delay cells added, 0 cells resized, 22 nets routed again, margin 8.0 ps
   hold eco: after the repair, extracted, hold SS 24.8 ps, TT 16.4 ps, FF 8.1 ps, setup at SS 14.4 ps

``images/rau_1ghz_routed.png`` (``make grade-image``) shows run 4: the
release's floorplan, with the five bank columns, the through-bus columns on
the west and east edges and the router pins on the south edge where release
1.1 has them.

Worst paths after
-----------------

The grade's final layout under the same script (``make grade-study``),
groups under 60 ps::

   paths: SS setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 25.3 ps
   2000 paths read, 277 ends under 60.0 ps
       14.4     71  g_bank[*].u_bank.wb_data[*] -> g_bank[*].u_bank.u_adder.stage_sum[*]
       19.0     77  u_dispatch.g_divided.held_line_q[*] -> g_bank[*].u_bank.u_queue.g_entry[*].stored[*]
       33.3     74  g_bank[*].u_bank.u_adder.stage_sum[*] -> g_bank[*].u_bank.wb_data[*]
       40.0      9  u_dispatch.g_divided.held_bank_q[*] -> g_bank[*].u_bank.u_queue.g_entry[*].stored[*]
       40.2     43  g_bank[*].u_bank.a1_word_select[*] -> g_bank[*].u_bank.u_adder.stage_sum[*]
       49.3      3  g_bank[*].u_bank.u_evict.g_entry[*].stored[*] -> u_egress.flit_q[*]

The dispatch cone that led at 850 MHz (-131.8 ps) now has 40 ps to spare,
and the A1 forward loop, which the first estimate at placement named, is the worst path
(+14.4 ps in the flow's timing). The eviction path to egress went from
-113.0 to +49.3 ps.

SLVT share
----------

========================================= ================================
Count                                     Run 4, final layout
========================================= ================================
SLVT cells, target check (no taps, fill)  4,777 of 57,760, 8.27%
with fillers and taps                     15,722 of 454,788, 3.46%
SLVT fillers                              10,945
SLVT flip-flops, clock gates, clock       none
buffers, hold cells, port buffers
========================================= ================================

Synthesis left 11.2% SLVT, and repair after the tree swapped both ways (2,683
threshold swaps at the tree, 2,135 in the global-route rounds), which left
8.3%.

Own checks
----------

``make grade-checks`` on run 4 passed every check and every negative run:

============================== ==============================================================
Check                          Result
============================== ==============================================================
pins against release 1.1       873 pins and 967 pin-order rows, 0 differences; a copy with
                               ``thru_e_data[7]`` moved by a track is rejected
equivalence with the patched   EQUIVALENT (exit 0), ``scan_en`` held at 0, scan outputs left
RTL                            out
floorplan and scan             PASS, 0 faults; 16 chains of 852 and 853 flip-flops
clock tree                     SS 267.3 / 63.3 ps, TT 195.6 / 46.2 ps, FF 158.0 / 38.7 ps
                               (insertion and skew); SRAM clock pins 33.2 ps ahead at SS,
                               14.1 ps at FF; a 20 ps skew limit is rejected
views against flat timing      3,388 port arcs within 1.0 ps at SS, TT and FF; 272
                               shared-edge paths within 0.7 ps; a model without derates and
                               a shifted hold arc are rejected
pair, flat                     shared edge +521.8 ps setup at SS, +55.2 ps hold at FF, no
                               slew, capacitance or fanout violation; a cut bit is rejected
targets                        53.83% starting utilization, SLVT 8.27%, outline on the grid,
                               272 through-bus pin pairs, ``thru_w`` loads at most 1.07 fF
scan shift                     16 chains in 1,365 cycles; crossed chains and a wrong length
                               are rejected
============================== ==============================================================

Sign-off
--------

The layout of run 4 was signed off twice. The first run (commit 28a47d5,
``-j 8``, 65 minutes) passed every check but ``record``, since
``runs/signoff.csv`` had no row for the grade yet. ``make signoff-grade`` at
commit 66058c8 (``-j 12``, with ``--record``, 76 minutes, of which the RTL
check 65) wrote the grade's 15 figures and ended::

   SIGNOFF PASS rau_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=49705 ... cell_area_um2=9335.3 wire_length_um=5.4799e+05 power_mw=65.124
            period_ns=1 setup_slack_ns=0.021707 hold_slack_ns=0.007194 timed_endpoints=57496 ...

Both runs gave the same figures. The grade's pair then ran at the same
commit, on the grade's views and with its levels check reading that report
(``-j 8``, with ``--record``, 74 minutes)::

   SIGNOFF OPEN rau_pair_1ghz (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, record
   figures: ... power_mw=130.61 period_ns=1 setup_slack_ns=0.14155 hold_slack_ns=0.026638 ...

Its one open item is the 'tool:' row of the 272 abutted shared-edge nets, as
for the other pairs. Its mutant check passed its bar but left survivor 22,
``stage_sum[2]`` inverted in the all-ones term of the rounding carry of one
adder of ``u_east``: the pair's bench does not reach a sum whose mantissa bits
25 to 3 are all ones with bit 2 clear. The testbench is locked, so the
survivor is listed here; the macro's own bench caught all 30 of its draw. Among the checks: ``frozen`` held ports,
pins, pin order and outline against release 1.1's routed macro; ``slack`` at
SS, TT and FF in both modes (setup +21.7 ps at SS, hold +7.2 ps at FF, +14.7
ps at TT, +23.0 ps at SS); ``clocks`` with a clock slew of 26.4 ps; ``ir``
0.82% (5.8 mV) with the SRAMs at 3.53 and 1.42 mW; ``power`` 65.1 mW at TT on
the workload, 53.0 mW of it the SRAMs' estimate; ``drc`` on 71 of 352
windows; ``mutants`` 30 of 30 and 20 of 20; ``coverage`` 100% lines and
99.5% branches; ``rtl`` with 920 of 42,297 compare points on random cycles.
Peak memory of the first run, beside the own checks, was 21.7 GB, in its
first ten minutes; after the timing checks it held about 8 GB.

Plan against runs
-----------------

========================== ============================ ============================
Item                       Plan                         Run 4
========================== ============================ ============================
logic of a stage           about 770 ps after the tree  setup +21.7 ps at SS (sign-off)
SLVT share                 20% or less, limit 28%       8.27%
hold at FF and TT          at least 5 ps                +7.2 ps at FF, +14.7 ps at TT
clock tree, SS             about 270 ps, about 74 ps    267.3 ps, 63.3 ps
SRAM clock lead            about 35 ps routed           33.2 ps at SS, 14.1 ps at FF
static drop                about 0.97%                  0.82% (5.8 mV)
power at TT                about 65 mW                  65.1 mW
starting utilization       about 54%                    53.83%
========================== ============================ ============================

Not run or open
---------------

- The grade was then signed off again in release 1.3's whole run at commit
  3d86c39 with the same figures, and passed its release run there
  (``release_1_3.rst``).
- Its pair is open on the parasitics 'tool:' row (272 of 2,668 nets at SS,
  TT and FF); flat timing of the pair stands in. Survivor 22 of the pair's
  mutant draw (above) has no better test, since the testbench is locked.
- Useful skew was not used, and the floorplan is the release's; neither was
  needed.
- 920 compare points of the RTL check rest on random cycles, and DRC read 71
  of 352 windows.
- The SRAM figures rest on typical-only views and on the scaled power of the
  specification.
