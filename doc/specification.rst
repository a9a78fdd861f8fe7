Brivet-RAU block specification
==============================

Brivet-RAU is the remote-store atomic accumulator of one tile of a 256-tile
graph processor. It takes FP32 add-stores from the tile router, combines
updates to the same address in pending-sum banks and sends the combined sums
on to home memory. It also carries the compute tiles' 256-bit broadcast bus
and its 16 sideband bits from its west edge to its east edge. The block is
hardened once as an ASAP7 macro at 850 MHz and placed in every tile, abutted
to its neighbours.

The behaviour at the ports, the flit formats, the registers and the outcome
of every collision are given in the interface manual (Brivet-RAU interface).
This document gives the implementation: units, pipeline, memories, clocking,
floorplan and the sizes and margins derived from the targets.

Targets
-------

================================= ==============================================
Item                              Target
================================= ==============================================
clock                             ``clk``, 850 MHz (1,176 ps) at SS, 0.63 V,
                                  100 C; hold also at FF
modes                             ``func`` (850 MHz) and ``shift`` (100 MHz,
                                  ``scan_en`` at 1)
uncertainty                       setup 35 ps, hold 10 ps
on-chip variation                 5% early and late, 10% on the SRAMs, which
                                  have a typical view only
ingress, egress budgets           470 ps input, 530 ps output delay
through-bus budgets               590 ps at each edge, minimum delay 0
clock tree                        insertion delay at most 350 ps, skew at most
                                  80 ps, SRAM clock pins included
outline                           1.4 times as wide as tall, 54% starting
                                  utilization
layers                            signals on M1 to M7, M8 and M9 for power
threshold voltage                 LVT by default, SLVT on at most 28% of cells
static IR drop                    1.5% per rail inside the macro
throughput                        one add-store a cycle with line addresses
                                  that take the banks in turn, one every two
                                  cycles to one address
lone add-store latency            SRAM write within 8 cycles of the flit
================================= ==============================================

Units
-----

================== ==================== ===========================================================
Unit               Module               Function
================== ==================== ===========================================================
reset tree         ``rau_reset``        pin register and two register stages of fixed depth
through bus        ``rau_through``      west and east register stages, no reset
ingress            ``rau_ingress``      four-entry flit buffer, credit return
dispatch           ``rau_dispatch``     decode, bank split, in-order hand-off to the bank queues
bank               ``rau_bank``         queue, issue, SRAMs, forward network, adder, eviction buffer
adder              ``rau_fp32_add``     two-stage binary32 adder
flush sequencer    ``rau_flush``        flag stores, idle flush, epoch counter
configuration      ``rau_config``       configuration and status registers, status reply
egress             ``rau_egress``       arbitration, address rebuild, output register, credits
wrappers           ``rau_sram_data``,   the SRAM macros and the ICG cell
                   ``rau_sram_tag``,
                   ``rau_clock_gate``
================== ==================== ===========================================================

Bank pipeline
-------------

Each bank has one single-port data SRAM (``fakeram_256x128``, four words a
line) and one single-port tag SRAM (``fakeram7_256x34``: tag, four valid
bits and the epoch), read and written at the same edges. The stages of a
lone add-store whose flit is on ingress in cycle 0 are:

===== ===== ===============================================================
Stage Cycle Work
===== ===== ===============================================================
IN    0     flit sampled into the ingress buffer
DC    1     decode, bank split, push into the bank queue
IS    2     issue: hazard and port checks, SRAM address and enable from
            registers
RD    3     SRAM read data, tag compare, forward select, old line captured
A1    4     operand from the forward mux, unpack, align and add
A2    5     normalize, round, pack, merge into the line
WB    6     line and tag entry written, dirty bit updated
===== ===== ===============================================================

With three or five banks a divider stage (DV) follows DC, so the write moves
from the seventh to the eighth edge.

An operation may not issue in the cycle after one to the same set index. One
issued two or three cycles after one to the same set index takes the line
from the WB register or from the second forward register, and needs no SRAM
read. One issued four cycles after an add-store to the same set index waits
one cycle for the write port, and later ones read the written line from the
SRAM. A read never issues on the edge of a pending write. These rules make
the forwarding loop two cycles long, so one address can be updated every
second cycle.

The dirty bits (one register per set) decide whether a line is present. A
line read from the SRAM of a set whose dirty bit is clear is empty, so reset
clears no SRAM. A conflict miss, or a hit on a line two or more epochs old,
sends the old line to the four-entry eviction buffer and starts a new line.
An add-store issues only while the free eviction entries exceed the issued
operations that may still evict. A sweep issues only while one entry more is
free, so that a lone add-store always finds room.

A sweep is an operation without an addend. It uses the issue and forwarding
rules of an add-store, passes a dirty line to the eviction buffer, clears the
dirty bit and leaves an empty line in WB for later operations to forward. It
writes no SRAM. Flag stores and the idle flush sweep every dirty set. The
aging sweeper visits the dirty sets in turn on free issue cycles and evicts
lines two or more epochs old. It takes a cycle after 56 cycles of backlog
without a free one, because a forced visit can still wait four cycles for
the write port and a pass must fit in 16,384 cycles. It skips a set held by
the operation of the previous cycle. A sweep never issues to the set of an
add-store that is being pushed into its bank in the same cycle, so the
add-store issues in the next cycle without a set-index wait.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

Of the 1,176 ps period, 35 ps of setup uncertainty leave 1,141 ps. With the
5% late derate and about 80 ps of clock-to-output and setup, a register to
register stage has about 1,000 ps of logic. The RD stage starts at the SRAM
output, 218 ps after the clock with 10% derate (240 ps), which leaves about
830 ps for the tag compare, forward select and line capture.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the
insertion delay lies outside them.

================================ ============== ===============
Path                             Outside delay  Inside budget
================================ ============== ===============
router inputs to first register  470 ps         about 650 ps
register to router outputs       530 ps         about 600 ps
through bus, each side           590 ps         about 550 ps
================================ ============== ===============

The register outputs ``ig_credit``, ``eg_valid`` and ``eg_flit`` come from
registers next to the south edge. Across two abutted instances the shared
edge uses 551 + 551 ps of the 1,141 ps, which leaves about 40 ps for the
clock offset between neighbours. For hold, both through-bus ports have a
minimum delay of zero, so each instance holds its own half.

Outline
~~~~~~~

Each bank's SRAMs take 16.72 x 84.00 + 8.93 x 42.00 = 1,779.5 um2.
The outline was first set from the first synthesis so that the standard-cell
area entering global placement plus the SRAM area fill 54% of the core, in a
core 1.4 times as wide as tall. With three or four banks each bank column is
16.72 + 15 + 8.93 um wide, with 2 um halos between the columns and at their
ends and a 5 um register column at each edge, 182.6 um in all for four banks.
Five such columns do not fit, so with five banks the tag SRAM stands under its
data SRAM. The ten SRAMs of the five banks take 5 x 1,779.5 = 8,898 um2, and
the five-bank netlist with its scan flip-flops takes 8,609 um2 of cells.

At 54% this gives a die of about 215.6 x 153.9 um. The width is rounded up to
216.000 um, which is 25 x 8.64 um. 8.64 um is a whole number of every
vertical track pitch of the kit (0.036 um on M2 to M4, 0.048 um on M5 and M6,
0.064 um on M7, 0.080 um on M8 and M9) and of the 0.054 um site, so instances
placed side by side at this step share one set of tracks. The height of
153.900 um is 562 rows of 0.270 um inside a margin of 1.08 um (20 sites) on
each side. The core is 213.840 x 151.740 um (3,960 sites by 562 rows), the
ratio is 1.404, and the starting utilization is 53.95%.

Epochs
~~~~~~

A pass of the aging sweeper over 256 sets takes at most 256 x 64 = 16,384
cycles, because a forced visit comes after 56 cycles of backlog and can wait
a few cycles more for the write port. A 4-bit epoch wraps after 16 windows, so the window must be at least
16,384 / 8 = 2,048 cycles for a line to be visited well within the two epochs
that make it old. A 3-bit epoch doubles that to 4,096 cycles.

Array check
~~~~~~~~~~~

The test top ``rau_pair`` holds two abutted instances, ``u_west`` and
``u_east``, and no logic or register of its own. Synthesis leaves the two
instances as they are, and the layout adds one ``BUFx2_ASAP7_75t_L`` for each
port bit, beside the macro pin that it serves, because every switching port of
a level needs a buffer. The through bus between the instances joins by
abutment and gets none. The clock gets a ``BUFx12f_ASAP7_75t_L`` root buffer
and one branch buffer of the same size for each instance.

======================================== ====== =======
Ports                                    Bits   Buffers
======================================== ====== =======
router, reset and scan of ``u_west``     326    326
router, reset and scan of ``u_east``     326    326
``thru_w_data``, ``thru_w_side``         272    272
``thru_e_data``, ``thru_e_side``         272    272
``clk``                                  1      3
total                                    1,197  1,199
======================================== ====== =======

Each instance has 326 router, reset and scan bits: ``ig_flit`` (96),
``eg_flit`` (192), ``scan_in`` and ``scan_out`` (16 each) and six single bits
(``rst_n``, ``ig_valid``, ``ig_credit``, ``eg_valid``, ``eg_credit`` and
``scan_en``), which the pair names with a ``w_`` or ``e_`` prefix. The planned
size of the pair is therefore 1,199 cells.

The pair has no register of its own, so its port delays count from the mean
clock arrival at the registers of both instances. That arrival is measured on
the flat pair, with the routed macro netlist and its parasitics in both
instances, at each corner.

Clocks, reset and scan
----------------------

There is one clock, ``clk``. Every register is a scan flip-flop, stitched
after placement into 16 chains by location. Once the clock tree stands the
chains are linked again, so that consecutive flip-flops share a clock driver
where they can (94.5% of the hops), because a hop between leaf clusters sees
their whole clock offset as hold. Clock gates are ICG cells behind
``rau_clock_gate``, with the test enable on ``scan_en``. They gate the queue
entries, the bank pipeline registers, the eviction buffers, the ingress
buffer entries and the egress output register. The through bus is not gated.

The tree starts at the ``clk`` pin in the middle of the south edge. The SRAM
clock pins are taken off the macro tree and hung on the register tree about
35 ps ahead of the mean register arrival at SS (16 ps at FF), because the SRAM
inputs need 55 ps of hold with the derate, which a register's clock-to-output
at FF does not give.

``rst_n`` is captured in a pin register and distributed through two register
stages, so every register clears at the same edge and the minimum reset
length is three cycles. The link ends are reset from the pin register and
``eg_credit`` is captured without reset, so that credits returned in the
first cycle after reset are counted.

Floorplan
---------

The SRAMs stand against the north edge in one column per bank. With five
banks each column holds the data SRAM against the north edge and the tag
SRAM directly under it, both mirrored so that their pins face east into the
bank's logic channel, which holds the RD, A1, A2 and WB stages. The outline
leaves about 43 um of width beyond five columns of 16.72 + 15 um and the two
register columns, so the channels are widened evenly to 23.65 um. The
stacks are 128 um tall and leave 23.7 um of rows under them for the bank
queues, dispatch, ingress and egress, with ingress and dispatch at the middle
of the south edge and egress to its right. With three or four banks the tag
SRAM stands beside its data SRAM across the channel instead. The
through-bus registers form a column along each of the west and east edges,
and the bus crosses over the SRAMs on M6.

The router pins are on the south edge and the through-bus pins on M4 and M6
at identical offsets on the west and east edges, within the height of the
SRAM band. Each ``thru_w`` pin meets exactly one buffer beside it, so that
the neighbour's ``thru_e`` driver sees a small and known load. The north edge
has no pins. The power grid has M1 and M2 rails, M5 straps every 2.7 um that
also reach the SRAMs' M4 supply pins, and an M8 and M9 mesh at a pitch of
10.8 um with the supply pins on M9. The M5 pitch is half of the first layout's
because the top rows of the bank channels lie 9 um above the last M8 strap
pair and are fed over M5 alone. M8 straps stand at identical offsets at the
west and east edges, so abutted instances join.

RTL freeze
----------

The RTL is frozen at commit 2584aad, with five banks. The outline is frozen
with it, as fixed settings of the floorplan:

============== ==================
Item           Value
============== ==================
die width      216.000 um
die height     153.900 um
die area       33,242.4 um2
core margin    1.080 um
core area      32,448.1 um2
============== ==================

The first layouts after the freeze used a die 215.622 um wide, derived from
the cell area at run time. That width is off the M5 and M7 track pitch, so
abutted pins sat 6 nm off track, and the outline was set to the grid.

A later RTL change needs a reason from a report, a review or a failing test.

Exception status ECO
--------------------

Release 1.2 adds status register 5, arithmetic exceptions, to the released
five-bank macro as an ECO. Its behaviour at the ports is given in the
interface manual (section Arithmetic exceptions). Release 1.1 stays frozen:
its RTL, testbench, constraints and synthesis script are not edited, its
layout scripts change only where a later grade needs them, ``make`` still
rebuilds its routed database, and ``make signoff`` checks that its final DEF
equals release 1.1's byte for byte, and the ECO's final DEF release 1.2's. The change is a
patch (``eco/``) that ``make`` applies to a copy of the RTL and testbench.

Logic
~~~~~

Each bank forms its new word in stage A2 (section Bank pipeline). A two-bit
register in the bank, on the ungated clock and cleared by the bank's reset,
takes the exceptions of that word at the edge that starts WB:

- NaN sum: an add-store in A2 whose word is NaN. For a sum this is the
  adder's NaN flag from its stage register (a NaN term, or opposite
  infinities). For a first update it is the canonical addend, which is
  ``0x7FC00000`` exactly when the addend was a NaN.
- Overflow: an add-store in A2 that uses the sum, with neither term NaN nor
  infinite, whose exponent reaches 255. The stage register holds the
  magnitude sum (the greater magnitude minus or plus the aligned smaller one,
  never negative), with the carry in bit 27, the leading one in bit 26 and
  guard, round and sticky in bits [2:0]. Two finite terms overflow only from
  an exponent of 254, with a carry, or with the leading one in bit 26 and
  bits [25:2] all ones, which rounds up past the largest finite value. The
  term is decided from the stage register without waiting for the round. An
  exponent of 253 cannot overflow, since its largest sum, the largest such
  value doubled, is exactly the largest finite value. A subtraction never
  overflows, since its result is below the greater magnitude.

The overflow term is proved against the adder's own packed sum for every pair
of operands (``make eco-overflow-proof``, a two-cycle induction in SymbiYosys
on smtbmc z3), and a copy that takes the term at exponent 253 fails the proof
(``make eco-overflow-proof-negative``). The NaN flag is proved in the same run.

The bank registers are ORed in the configuration unit into a two-bit sticky
register at the next edge, which is the edge of the SRAM write. It is cleared
by the configuration unit's reset. A status read of register 5 selects it in
the status read mux. The clear happens in one cycle only, the cycle in which
the read is decoded and its reply value is captured: at the edge that ends
that cycle the register takes the exceptions of that cycle alone, so the read
clears what it returned and keeps what arrived with it. A status read that
meets a pending reply is not decoded and clears nothing until it is
(interface manual, section Status registers).

Size and timing
~~~~~~~~~~~~~~~

With five banks the change adds 12 flip-flops (two in each bank, two in the
configuration unit), about 20 gates in each bank for the two terms, a
five-input OR of each bit, and the clear and read-mux gates, about 150 cells
with the flip-flops. Every new path is one register stage long. The overflow
term reads 34 stage-register bits of the adder, whose critical path is the
normalize and round of A2, so it adds load to those bits. The OR across the
banks runs from the bank columns to the configuration unit, at most about
200 um, in a full cycle.

ECO steps
~~~~~~~~~

1. The patched copy is synthesized with the release's settings. The patched
   RTL is the design of the ECO's sign-off, and this netlist is its
   ``files.synth``.
2. Registers that are new in that netlist, or whose next state differs
   from the release's synthesized netlist, are found by comparing the two
   netlists by function over matched registers, ports and macro pins (random
   patterns, then a SAT sweep of a miter), since resynthesis changes the
   structure of most cones. Their cones are copied into
   the routed database under new names with an ECO prefix (register, port
   and macro names match, gate names do not), the changed registers are
   reconnected, and gates of the old cones that drive nothing are removed.
3. New flip-flops take a first place at the centre of their connections and
   are linked as scan flip-flops into the link of the nearest chained
   flip-flop, beside which they are then placed. Each is clocked from that
   flip-flop's leaf of the ungated clock tree and takes its scan enable net.
   The chain list is written again from the database.
4. Fill is removed, the new logic gates follow their flip-flops to the
   centre of their connections, every other cell is locked, and the new
   cells are legalized in the gaps. The locks are then released.
5. Global route is incremental, the wires of every net whose pins changed are
   removed, and detailed route routes those nets. Antennas are checked and
   repaired, and fill is inserted again.
6. The layout is extracted with the release's rules, and setup and hold are
   read at SS and FF in both modes, before and after. No path of the patch
   missed, and the worst slack moved by less than 1 ps, so no repair stage
   is scripted (run record ECO exceptions). A miss would need one, ahead of
   the route, with the unchanged cells locked.
7. The hand-off views are written from the ECO layout, and the release's own
   checks (clock tree, scan shift, floorplan, views, pins, pair timing) run
   on it.

A database is saved after each step. The sign-off configuration of the ECO
compares the final layout with release 1.1's routed database: ports, pins,
pin order, outline and the placement of every start cell are kept, except
the six gates of the old cones, which the ECO removes. Fill, removed and
inserted again, is not counted by that check. Its own goals bound the
cells added (400), removed (150), resized (50) and moved (0) and the nets
rerouted (1,500), about twice the counts that the size above gives, since
the router also rebuilds the wires beside the touched nets.

1 GHz speed grade
-----------------

The speed grade ``rau_1ghz`` is the release 1.2 function (the frozen RTL with
the exception-status patch applied, as ``rau_eco`` builds it) laid out again
for a 1,000 ps clock. It drops into the same tile slot as the 850 MHz macro:
the outline, pin positions, layers and pin order are those of release 1.1,
and the RTL and testbench are unchanged, so throughput, latency and the
four-state simulation stay as they are and are run again on the grade. The
clock is ``clk``, the modes are ``func`` (1,000 ps) and ``shift`` (10 ns),
and every other target of this specification holds as it stands, with the
SRAM power scaled to the clock for the static drop (3.53 mW a data SRAM,
1.42 mW a tag SRAM). The array check of the grade, ``rau_pair_1ghz``, abuts
two instances ``u_west`` and ``u_east``, and its levels check reads the
grade's own sign-off run. No path inside ``clk`` is a multicycle or false
path.

Stage budget
~~~~~~~~~~~~

Of the 1,000 ps period, 35 ps of setup uncertainty leave 965 ps. A scan
flip-flop (``SDFHx1``, LVT) takes about 82 ps from clock to output at SS, and
25 to 30 ps of setup for rising data (17 ps for falling data). With the 5%
late derate a register to register stage has (965 - 30 - 86) / 1.05, about
810 ps of logic with ideal clocks, against about 975 ps at 850 MHz. The clock
tree takes part of that: the worst path of the 850 MHz layout lost 44 ps to
it (next section), which leaves about 770 ps.

Three kinds of ends have less:

- The RD stage starts at the SRAM output, 240 ps after its clock with the 10%
  derate. The SRAM clock runs about 35 ps ahead of the registers, so the
  stage has (965 - 30 - 240 + 35) / 1.05, about 700 ps of logic.
- Paths into the SRAM pins lose the same 35 ps of clock lead and meet the
  SRAM's setup with the 10% check derate, which leaves about 750 ps of logic.
- A clock-gate enable meets the ICG's setup of 52 ps at SS, and the gate's
  clock arrives ahead of the registers it feeds by the gate's own delay
  (37 to 98 ps), so an enable from a register has about 700 to 750 ps. The
  enables of the queue entries come from the dispatch cone of the worst
  group below.

Port budgets
~~~~~~~~~~~~

Each port budget keeps its share of the period at 850 MHz, rounded up to the
picosecond, since the router and the neighbouring instance run on the same
faster clock. The inside budget is the period less the setup uncertainty and
the outside delay. Its logic is what remains after the setup of the first
register, or after the clock-to-output of the last, with the late derate.

================================ ========== ================ =============== ================
Path                             850 MHz    Outside delay    Inside budget   Logic
================================ ========== ================ =============== ================
router inputs to first register  470 ps     400 ps           565 ps          about 510 ps
register to router outputs       530 ps     451 ps           514 ps          about 410 ps
through bus, each side           590 ps     502 ps           463 ps          about 415 ps in,
                                                                             360 ps out
================================ ========== ================ =============== ================

The ingress entries are gated, and ``ig_valid`` reaches their gate enables,
whose setup and early clock leave 415 to 475 ps of the input's 565 ps. The
through bus passes from a register column at each edge to the pins through
one buffer, well inside its 360 ps.

Across the shared edge of two instances, 463 + 463 ps of the 965 ps leave
39 ps for the clock of the east instance to arrive earlier than the west's.
The minimum delays stay at zero, so each instance holds its own half of the
edge at FF, and a later east clock is bounded by the sum of the two halves'
hold slack plus the 10 ps of hold uncertainty. The flat timing of the pair
gives that window at SS, TT and FF.

The 850 MHz layout at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ``rau_eco`` of the release 1.2 whole run, timed at SS with its
extracted parasitics under the grade's functional constraints
(``make grade-study``), misses by 131.8 ps, with 1,392 failing endpoints and a
TNS of -74.7 ns. The failing paths fall into a few groups:

============================================= ========= ======== =====================================
Paths (start to end)                          Worst     Ends     Delay that comes out
============================================= ========= ======== =====================================
dispatch ``held_bank_q`` to the bank queue    -131.8    478      a ripple carry chain of 14 MAJ
entries                                                          cells and a full adder, which
                                                                 synthesis at 1,000 ps builds faster
A1 forward loop (``wb_data``,                 -131.0    137      SLVT and sizing on the forward mux
``a1_word_select`` to the adder's                                and the adder
``stage_sum``)
ingress ``read_ptr_q`` to ``held_bank_q``,    -128.9    8        the decode and bank split, the same
and ``held_bank_q`` to ``aging_dirty``                           cone as the first row
A2 (``stage_sum`` to ``wb_data``)             -85.2     620      SLVT and sizing on normalize and
                                                                 round
eviction buffer to the egress flit            -113.0    11       the wire from the bank columns to
                                                                 egress, buffered and sized
``held_bank_q`` to the SRAM address and       -79.7     45       the same dispatch cone as the first
enable pins                                                      row
others (dispatch line to the queues, gate     -92.9     93       as the rows above
enables, egress counters, flush)
============================================= ========= ======== =====================================

The worst path takes 1,035.7 ps from the launch clock pin to the data pin
against 903.9 ps required, so about 13% of its delay must come out in the
implementation. The A1 loop, estimated first at 1,053 ps of arrival at
placement, is the second group here, 0.8 ps behind. The clock tree of that
layout reads 270.9 ps of insertion and 73.6 ps of skew at SS. The capture
clock of the worst path arrives 53 ps before its launch clock, so the tree
costs that path 44 ps after the reconvergence pessimism is removed.

Means
~~~~~

The patched RTL is synthesized again for the 1,000 ps clock, with LVT and
SLVT logic cells. Mapped to LVT alone the synthesis estimate misses 1,000 ps
by 166 ps. With both flavours it meets the clock by the estimate, with 5,547
SLVT cells of 49,705 (11.2%). The starting utilization stays at about 54%,
since the cell count is that of the release.

The layout flow of the release runs unchanged with the grade's netlist,
constraints and settings, and a database is kept after every stage. The
settings let timing repair take SLVT cells (sizing and threshold swaps on
failing paths), add SLVT filler cells, which the filler placer needs beside
SLVT cells of the same implant, and keep the port buffers from setup repair.
The floorplan, pins, power grid, scan stitching, clock tree settings and SRAM
clock lead are those of the release. Useful skew is not planned. A placement
is taken on only with setup at SS within 5% of the period (scan flip-flops,
clock gates, derates and uncertainty in place, ideal clocks) and no routing
overflow, and detailed routing only once global route is near closure. If a
path still fails after routing, a scripted ECO stage on the routed database
repairs it, with the unchanged cells locked.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the default. SLVT is allowed on logic cells and data-path buffers,
where synthesis or setup repair puts it. Flip-flops are LVT because synthesis
reads no SLVT flip-flop library and timing repair may use no scan flip-flop
or clock gate (``SDF*`` and ``ICG*`` are barred). Clock tree buffers, hold
delay cells and port buffers are named LVT cells. The share is counted over
the cells of the final netlist without taps and fillers (the target check),
against the specification's 28%, and is also given with the fillers. The
grade aims at 20% or less, so that a repair after routing has room.

Hold at FF
~~~~~~~~~~

Faster cells shorten hold paths, and the release closed hold at FF with
1.7 ps to spare, on a scan link between two gated clock branches. The grade
repairs hold at SS and FF with 12 ps of margin after the tree and in both
global-route rounds, with ``scan_en`` free so that the shift paths are
repaired too. TT lies between the two repaired corners and is read at
sign-off. The SRAM inputs need about 55 ps of hold with the derate, and the
SRAM clock lead shrinks to about 16 ps at FF, so a register that drives an
SRAM pin over a short wire needs a delay cell, as in the release. Those delay
cells cost setup at SS on the address and enable paths, which come from the
dispatch cone, so those paths are read after hold repair. The aim at
sign-off is at least 5 ps of hold at FF and TT in both modes, the margin
that flat timing of abutted instances took in the closing notes of the flow.
A shortfall is repaired in the ECO stage with delay cells at the failing
ends, one corner at a time on extracted parasitics.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The limits are those of the specification: insertion at most 350 ps and skew
at most 80 ps at every corner, SRAM clock pins included, and the clock slew
of the kit. With the release's tree settings and SRAM clock lead the grade
expects about 270 ps of insertion and about 74 ps of skew at SS, as the
release reached, which leaves 6 ps to the limit. A tree change is made only
if a report asks for it.

Power rises with the clock, by about 18% from the release's 55.6 mW at TT
on the workload, and is recorded at 1 GHz. The release's static drop of
0.82% scaled by the same factor is about 0.97%, under the 1.5% limit, so the
power grid is kept.

Layout as built
~~~~~~~~~~~~~~~

Three steps were added to the release's flow for the grade. The pin placer
follows the netlist, so the grade's floorplan places every signal pin from a
table read off release 1.1's final DEF, with its layer and box. Setup repair
at 1,000 ps takes out buffers that cost time, port buffers among them, so the
grade keeps from repair the buffer that each port meets. The last hold misses
at FF, on scan inputs whose wires grew in routing, are mended in a stage of
their own on the routed and extracted database: it reads SS, TT and FF, pads
the ends under 8 ps with delay cells, locks every routed cell while those are
legalized, routes the touched nets again and extracts once more (11 delay
cells and 22 nets on the grade). The run record Speed grade gives the runs,
what failed on the way and the figures.

Sign-off
~~~~~~~~

The grade has its own configuration, which checks that its ports, pins, pin
order and outline equal release 1.1's routed macro. Its own checks are those
of the release: floorplan and scan, targets (SLVT share included), clock
tree, the views against flat timing, flat timing of the pair, the scan shift
simulation, equivalence of the routed netlist with the patched RTL, and the
abstract's pins against release 1.1's. A target that the grade cannot reach
after three well-founded attempts stays in ``tb/pending`` with its best
figure, and the views and release go on from the best routed database.

Four-bank derivative
--------------------

The derivative ``rau_4bank`` is the release 1.2 function with four banks in
place of five, hardened at 850 MHz for the smaller tile slot of a
cost-reduced part. Its RTL is the frozen RTL with the exception-status patch
applied (section Exception status ECO), under a top of its own,
``rau_4bank``, which sets ``NUM_BANKS`` to 4. No file of the frozen design
changes. The macro, its Liberty cell and its netlist top carry that name, so
that it can share a library with ``rau``. It holds four data SRAMs
(``fakeram_256x128``) and four tag SRAMs (``fakeram7_256x34``). The array
check ``rau_pair_4bank`` abuts two instances, ``u_west`` and ``u_east``, as in
section Array check. The clock is ``clk``, the modes are ``func`` (1,176 ps)
and ``shift`` (10 ns), and the ports are those of the 850 MHz macro.

Every target of this specification holds as it stands. Setup is met at SS and
hold at SS, TT and FF with extracted parasitics and 5% OCV, the Liberty views
agree with flat timing within 10 ps at those corners, and the static drop is
shared as 1.5% in the macro and 0.5% in the pair. With four banks no divider
stage follows DC, and a lone add-store is written at the seventh edge. The
workload run must accept 1,000 spread and 500 single-address add-stores per
1,000 cycles. The routed and signed-off figures are recorded in the four-bank
derivative's run record.

=================================== ==============================================
Item                                Figure
=================================== ==============================================
first synthesis                     38,422 cells with the 8 SRAMs, 11,123
                                    registers, 14 ps to spare by the estimate
die                                 190.080 x 136.890 um, 26,020.1 um2, ratio
                                    1.389, starting utilization 54.85%
bank channel, SRAM band (plan)      16.33 um, 84.00 um tall
static drop (plan)                  at most 1.5%, measured by sign-off, with
                                    16.8 mW of SRAMs
clock tree (plan)                   insertion at most 350 ps, skew at most 80 ps
                                    and slew at most 60 ps at SS, TT and FF,
                                    SRAM clock pins included
placement                           40,388 cells, 55.7%, setup +84.8 ps at SS
clock tree, placed                  setup +47.5 ps, hold +11.8 ps
global route                        no overflow, setup +36.9 ps, hold +11.0 ps
hold after routing (plan)           repair to 8 ps at SS, TT and FF, so that FF
                                    keeps 5 ps or more
=================================== ==============================================

Outline
~~~~~~~

The first synthesis, with the 850 MHz settings of the release and LVT cells,
meets 1,176 ps by its estimate with 14 ps to spare. Its latest path runs
from a bank's A1 word select to the adder's ``stage_sum``, the forward loop
that also leads in the release. Entering placement, with every flip-flop
counted as its scan twin, the standard cells take 6,770.0 um2 and the SRAMs
4 x (16.72 x 84.00 + 8.93 x 42.00) = 7,118.2 um2. At 54% the core would take
about 25,719 um2, 189.75 x 135.54 um at 1.4 : 1, a die of about
191.9 x 137.7 um with the core margin of 1.080 um.

The die width is set on the 8.64 um grid of section Outline, at the nearer
step, 22 x 8.64 = 190.080 um. The next step, 198.720 um, would give either
50.5% at 1.4 : 1 or a ratio of 1.49 at 54%. The floorplan check holds the
ratio within 1% of 1.4 and the starting utilization within one point of 54%.
On the 190.080 um width only 498 and 499 rows meet both. The height is 499
rows of 0.270 um inside the margin, 136.890 um, which leaves the larger of
the two smaller margins: a ratio of 1.389 and a starting utilization of
54.85%. The core is 187.920 x 134.730 um (3,480 sites by 499 rows). The
first outline, 495 rows with a ratio of 1.400, gave 55.30% and failed the
floorplan check after its first placement. The outline is set in the
derivative's settings. The project's target check holds the die to it until
the die area joins the specification's limits as a goal on
``die_area_um2`` at their next review.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The floorplan script of the release draws the four bank columns side by side
against the north edge (section Floorplan). In each, the data SRAM is
mirrored with its pins east and faces its tag SRAM, pins west, across the
bank's logic channel. Two 5 um register columns, four SRAM pairs and five
2 um halos leave (187.92 - 2 x 5 - 4 x (16.72 + 8.93) - 5 x 2) / 4 =
16.33 um for each channel. The 84.00 um SRAM band leaves 50.73 um of core
under it for the queues, dispatch, ingress, egress and flush. Blockages fill
the gaps between the pinless sides of neighbouring columns. The 272
registers of each through-bus stage are held in a 5.0 um column along the
west and east edges, 182.9 um apart, which the bus crosses in a full cycle.

The through bus takes 136 bits a layer on M4 and M6 at a pitch of 0.576 um,
the layers alternating every 0.288 um. It spans 136 x 0.576 = 78.3 um of
each short edge, centred in the SRAM band, and bit k of ``thru_w_*`` and of
``thru_e_*`` share height and layer. The south edge holds, from west to east
on M5 and M7: the scan ports of chains 0 to 7, the ingress between 0.22 and
0.47 of the width, ``clk`` on M7 at the middle, the egress between 0.53 and
0.86, and the other chains with ``scan_en`` and ``rst_n``. The 98 ingress
pins have 47.5 um, room for 0.97 um a layer, and the 194 egress pins
62.7 um, room for 0.65 um a layer. The north edge has no pins.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is that of the release, with the same strap widths, pitches
and offsets from the core's lower edge. The M8 straps run east to west and
meet the west and east edges at the same heights, where abutted instances
join. The SRAMs draw 4 x 3.0 + 4 x 1.2 = 16.8 mW, against 21.0 mW in the
five-bank macro. The bank channels are narrower than the release's (16.33
against 23.65 um), so the RD to WB stages of a bank sit denser under the top
rows of the channel, which are fed over M5 from the last M8 strap pair. That
is where the drop is read first. The limit is 1.5% in the macro, measured by
sign-off at the workload's power, and power is recorded on the workload for
the macro and for the pair.

The clock tree is built from the ``clk`` pin with the settings of the release.
The SRAM clock pins hang on the register tree about 30 ps ahead of the mean
register arrival by the placement estimate, which reads about 40 ps after
extraction. Because the SRAM clock pins are the earliest sinks, that lead is
part of the skew: the release measured 73.6 ps at SS with about 35 ps of
lead. Insertion is limited to 350 ps, skew to 80 ps and clock slew to 60 ps
at SS, TT and FF over every sink, SRAM clock pins included, and a tree is
taken on only when the project's clock tree check measures all three within
their limits at every corner. The check reads the slew at every pin of the
tree (the clock pin, buffers, clock gates and sinks) in the functional and
shift modes. Before the hold stage, a clock slew stage gives the SRAM clock
buffers at the far end of a leaf net over 55 ps a buffer of their own halfway
from the net's driver, and makes the driver of any other such net larger in
place where the larger cell fits.

First placement
~~~~~~~~~~~~~~~

The layout flow of the release, with the netlist and settings of the
derivative, places 40,388 cells of 6,977.5 um2, 55.7% of the core with the
SRAMs, none of them SLVT. Setup at SS with ideal clocks, scan flip-flops,
clock gates, OCV and uncertainty has 84.8 ps to spare, where a placement is
taken on with a worst slack down to -58.8 ps (5% of the period). After the
clock tree, setup is +47.5 ps and hold +11.8 ps over SS and FF. Global route
has no overflow, and after its repair rounds setup is +36.9 ps and hold
+11.0 ps. At the first outline of 495 rows the same rounds left hold at
-1.4 ps at FF, on the write data of a data SRAM driven from the WB register,
which the repair stage after routing covers.

Hold at FF
~~~~~~~~~~

Hold at FF is planned as for the speed grade (section 1 GHz speed grade). The
tree and both global-route rounds repair hold at SS and FF towards 12 ps of
margin. The repair stage of the speed grade then runs on the routed and
extracted database. It reads SS, TT and FF, pads every end under 8 ps with
delay cells while every routed cell is locked, routes the touched nets again
and extracts once more. The 8 ps leave room for the parasitics of that route,
so that FF keeps 5 ps or more, the margin that flat timing of abutted
instances takes. The SRAM inputs are the ends to watch, because the SRAM clock
lead shrinks at FF. The stage reads setup at SS again after its repair, so that a
delay cell on the WB data, which also feeds the A1 forward loop, cannot take
slack from the latest setup path unseen.

Sign-off
~~~~~~~~

Both levels have their own sign-off configuration under the specification's
limits, and the project's own checks are those of the release. The hand-off
netlist is flat, one module ``rau_4bank`` of kit cells and SRAMs, so that no
module of the four-bank function shares a name with the five-bank ones in a
library that holds both macros. The
testbench, the scan shift simulation and the equivalence of the routed
netlist run against the patched RTL at four banks. A target missed after
three well-founded attempts stays in ``tb/pending`` with its best figure.

Idle flush ECO
--------------

The delivered function is the frozen RTL with four patches (``eco/``),
applied in turn to a copy of it: exception status, the idle-flush patch, the
pending-sums patch and the clean-idle patch. The idle-flush patch lets a flush
start that arrives while a pass runs extend the pass (design review DR-63).
The pending-sums patch times the idle period over quiet cycles only and keeps
the epoch period across window writes (DR-83, DR-84, DR-86, DR-87). The
clean-idle patch lets an idle period start a pass only while a bank holds a
dirty line (DR-89). Patches of the testbench copy add the runs of each. No
locked file changes.

============================ ======================================================
Level and pair               What it is
============================ ======================================================
``rau_eco2``,                the last three patches as a functional ECO on
``rau_pair_eco2``            release 1.2's routed database, five banks at
                             850 MHz, under the limits of ``rau`` and
                             ``rau_pair``
``rau_1ghz_eco``,            the last three patches as a functional ECO on
``rau_pair_1ghz_eco``        release 1.3's routed speed grade, under the limits
                             of ``rau_1ghz`` and ``rau_pair_1ghz``
``rau_4bank``,               the derivative laid out again from the RTL with all
``rau_pair_4bank``           four patches, in its locked outline and with
                             release 1.4's pins
============================ ======================================================

The two ECO macros keep the name ``rau``, and every port, pin, the pin order,
the outline and the placement of the layout they start from.

Rule
~~~~

Each bank keeps the set at which its pass ends in an 8-bit register,
``flush_last``. A start from rest loads the pointer with 0 and the end with
255, as before. A start that arrives while the pass runs leaves the pointer
alone and loads the end with the set before the one that the pointer holds
after that cycle: the pointer minus one, or the pointer itself when it
advances in the same cycle. The pass goes on, wraps from set 255 to set 0 and
ends at that set, so every set is visited after the cycle of the start. The
pass ends when it advances from the end set with no start in that cycle, so a
start in the last cycle of a pass also extends it. The end register takes the
advance term, which comes late from the issue logic, only as the select of a
2:1 choice, as the pointer itself does. A rule that took the end from the
pointer alone was tried first: the bank pipeline model showed that it misses a
set skipped as clean in the cycle of the start while a write lands in it.

The sequencer counts quiet cycles. A cycle is quiet when no flit arrives,
the ingress buffer and the divide stage are empty, the flag store state is
idle, and every bank's ``adds_written`` is high: its queue is empty and no
pipeline stage holds an add-store (sweeps do not count). Any other cycle
clears the count and the fired flag, so a start is issued only when every
add-store of the earlier flits has set its line dirty. A quiet cycle needs
the flag state idle, so no idle start meets a flag store.

An idle start also needs a dirty line: the sequencer's idle term is qualified
by the OR of the banks' ``dirty_any`` outputs, which the flag store's release
condition already reads. A quiet block gains no dirty line, so an idle period
that falls due over a clean block starts no pass, and the fired flag stays
clear until the next flit restarts the count. A flag store into an idle block
with no dirty line is therefore sent in cycle 265 at every idle count. It can
still meet a pass that an idle period started over dirty lines, and then
starts its sweep when that pass ends.

Window writes
~~~~~~~~~~~~~

The epoch counter ``remaining_q`` counts the period down to 1, then reloads
the window and advances the epoch. In the cycle after a window write, the
counter loads the window register only where the counter is 0 (window off),
the new window is 0, or the new window is less than the counter. Otherwise
the counter runs on and reloads the new window at the end of the period. The
compare reads the window register, not the decoded flit, to keep the 24-bit
compare off the decode path.
Writes of the same window at any rate so leave the epoch advancing once per
window, which the bound of the interface manual (section Longest pending
time) needs, and a shorter window takes effect within a cycle of its write.

Bound
~~~~~

Let the first quiet cycle of the idle period be cycle 0. The idle counter
reaches *C* in cycle *C*, the sequencer registers the start, and the banks
see it in cycle *C* + 2. Every add-store of the flits before the idle period
was written before cycle 0. From then each bank visits at most 256 sets in
pointer order, each set once: a clean set in one cycle, a dirty set when its
sweep issues. A sweep waits for eviction room only in cycles in which egress
sends another line, at most *N* cycles over the block, and for the write port
and the set hazards of operations already issued. The last swept line then
needs the pipeline, the eviction buffer, egress and the credit loop, which
with the start delay fit in 64 cycles. Every line dirty in cycle *C* therefore
leaves within *C* + 256 + *N* + 64 cycles, whatever the pointer was when the
start came:

================================== ===========================================
Later start arrives                Sets visited after it
================================== ===========================================
at the first set of the pass       0 (or 1) to 255, then up to the set before
midway, at set *p*                 *p* to 255, then 0 to *p* - 1
at the last set                    255, then 0 to 254
while waiting for room at set *p*  *p* (after the wait, counted in *N*) to
                                   255, then 0 to *p* - 1
================================== ===========================================

Two rules were rejected. Keeping one more start pending and running a second
pass after the running one also visits every set within about 256 visits of
the later start, but keeps the banks sweeping for up to 511 visits when the
later period falls due early in a pass, and a flag store waits for all of
them (676 cycles in the testbench, against 265). Restarting the pass at set 0
on every start never reaches the upper sets when idle periods fall due more
often than a pass takes.

The first quiet cycle follows the last flit by the time the block needs to
write what it holds. The ingress buffer (4), the divide stage (1) and the
bank queues (8 each) hold at most 45 add-stores with five banks. With egress
credits returned promptly each is written within two cycles of the one before
it (two to the same set, one cycle otherwise, and an eviction that egress
takes within a cycle), plus the pipeline, so the interface manual gives the
first quiet cycle as at most 128 cycles after the later of the last flit and
a flag store's departure. While egress credits are withheld, add-stores that
wait for eviction room keep the block from being quiet, and the count starts
after them. Flits that follow the idle
period take a bank's port before its sweeps (design review DR-2), so a dirty
set waits for a free issue cycle, and for at most 60 cycles while the bank is
kept busy in every cycle. The bound holds while the following flits leave
each bank a free issue cycle for each of its dirty sets.

Size
~~~~

For the idle-flush patch, each bank gains eight flip-flops and an 8-bit
equality compare in place of the compare with 255, with the next-state logic
of the end register. With five banks that is 40 flip-flops and up to about
300 gates, about 340 cells, and the old end compare and start logic that it
replaces, up to about 75 gates. The pending-sums patch adds one flip-flop (the
window write, delayed), the quiet term (about eight gates a bank and ten at
the top), the restart of the 16-bit idle counter (about 50 gates) and the
epoch counter's compare and load (about 150 gates), about 260 cells, and
replaces the old next-state logic of the idle counter, the fired flag and the
epoch counter, about 150 gates. The clean-idle patch adds one term to the
start register's next state, the OR of the five banks' dirty flags. The routed
logic builds the same conjunction for the flag store's release in another
grouping, so the ECO copies the AND trees over each bank's 256 inverted dirty
flags where it finds no routed net of the same function: 292 cells on
``rau_eco2`` and 366 on ``rau_1ghz_eco``. The three patches are about 900 to 970 cells
added and 225 removed.
The clock slew stage and the hold stage after the patches (section ECO steps)
add about 15 to 30 clock buffers and about 210 delay cells, and only the clock
slew stage resizes. Each added cell brings a net, the copied trees load up to
1,280 dirty-flag nets, and every other added cell touches about one more net,
so about 3,400 nets are routed again. The ECO's goals bound the cells added at
1,300, removed at 450, resized at 50, moved at 0 and the nets rerouted at
4,500.

ECO steps
~~~~~~~~~

The steps are those of the exception-status ECO (section Exception status
ECO), on release 1.2's routed database for ``rau_eco2`` and on release 1.3's
for ``rau_1ghz_eco``, each with the netlist of its own grade, followed by the
clock slew stage below and the speed grade's hold repair stage on the routed
and extracted database (section 1 GHz speed grade), which pads every end
under 8 ps at SS, TT and FF. Release 1.2 left 1.7 ps at FF on ``rau_eco``;
the stage brings it past 5 ps.

Sign-off proves each ECO macro's routed netlist equal to a synthesized
netlist of the patched RTL. For ``rau_1ghz_eco`` that is the resynthesized
netlist. For ``rau_eco2`` the 850 MHz resynthesis builds the bank queues' line
divider in another structure than release 1.2's layout, whose cones the ECO
keeps for 560 bank queue data registers where its SAT sweep leaves them
unproven, and sign-off's SAT sweep left the same registers undecided.
``rau_eco2``'s synthesized netlist is therefore built as an ECO as well:
release 1.2's synthesized netlist, which release 1.2's sign-off proved equal
to its layout, with the cone edits of the last three patches computed against
it in the same way (``make eco2-reference``). Sign-off's RTL check and the
project's equivalence run prove the routed netlist against the RTL with all
four patches.

The two ECO macros start from the clock trees of the layouts they replace,
which carry slews over the limit at the buffers in front of far SRAM clock
pins and on the root nets of some gated subtrees (101.6 ps for ``rau_eco2``
and 112.3 ps for ``rau_1ghz_eco`` at SS, by the flow's extraction). Between
the ECO's finish stage and the hold stage, a clock slew stage
(``flow_eco2/clock_slew.tcl``) mends every clock net over 55 ps at SS, TT or
FF on the routed database, in up to three rounds of placement in free sites,
routing and extraction. Each SRAM clock buffer on such a net gets a chain of
repeaters along the shortest path round the SRAMs, the first 20 um from the
net's driver and the others at most 50 um apart, so that the driver's net
keeps little of the way. Any other such net gets the next larger driver in
place where it fits, or else a buffer near the driver for its farthest loads.
No placed cell moves. The stage adds 15 buffers and makes 5 larger on
``rau_eco2``, and adds 28 and makes 1 larger on ``rau_1ghz_eco``. The SRAM
clock pins, the earliest sinks, move by -12 to +34 ps and -6 to +46 ps at SS
respectively, and the hold stage after it adds about 210 delay cells on each. The
project's clock tree check on the final layouts reads at most 54.6 ps and
58.8 ps of slew at SS, with skews of 74.5 ps and 74.6 ps at SS.

The derivative is laid out by its own flow (section Four-bank derivative)
from the RTL with all four patches, with every signal pin placed from release
1.4's pin table, and the project's pin check holds its pins and pin order to
release 1.4's. Its outline was fixed at its RTL freeze for 54% starting
utilization (54.85% with release 1.4's netlist), and the patches' cells come
on top. The floorplan and target checks read the starting utilization
of the freeze netlist, which ``make`` synthesizes again from release 1.4's
function.
