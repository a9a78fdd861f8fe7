Bank count
==========

The specification plans four banks and accepts three to five, chosen so that
the placed design comes nearest 52,000 cells. The first synthesis gave 38,919
cells with four banks and 49,801 with five (``synth_counts.rst``). Both were
taken through floorplan, scan-flop swap, global placement, chain stitching
and repair with the same scripts, at commit 4369df3, each from its own
synthesis of the working tree at that time.

====================================== =============== ===============
Figure                                 4 banks         5 banks
====================================== =============== ===============
die (um)                               192.1 x 137.2   215.6 x 153.9
utilization entering global placement  54.03%          54.05%
placed cells after repair              39,717          52,872
WNS / TNS at SS, ideal clocks (ps)     +83.0 / 0       +55.2 / 0
SLVT share                             0%              0%
tightest routing area (estimate)       117%            121%
====================================== =============== ===============

Five banks come within 2% of the planned size and four banks fall 24% short,
so ``NUM_BANKS`` is 5. Five columns of a data SRAM beside its tag SRAM do not
fit the width of a 1.4 : 1 outline at 54%, so each tag SRAM stands under its
data SRAM with both pin edges facing the bank's channel. The outline left
about 43 um of spare width, which the floorplan spreads over the channels
(23.6 um each instead of the planned 15 um). The stacks are 128 um tall and
leave about 22 um of rows under them for queues, dispatch, ingress and egress.

The worst path is the A1 forward loop of a bank, from the registered word
select (``a1_word_select``) through the operand mux into the adder's stage
register (``u_adder.stage_sum``), 38 cells:

.. code-block:: text

   Startpoint: g_bank[0].u_bank.a1_word_select[6]$_DFF_P_
   Endpoint: g_bank[0].u_bank.u_adder.stage_sum[25]$_DFF_P_
                            1052.6   data arrival time
                            1107.8   data required time
                              55.2   slack (MET)

Not checked: the clock tree, hold, and routed parasitics. The routing figure
is the global router's estimate after repair; its first pass overflowed on
43,914 tracks with five banks and rip-up cleared it.
