Cell count of the first synthesis
=================================

The full RTL of ``rau`` was synthesized for the first time on 2026-12-23 with
``make synth`` (``NUM_BANKS=4``, 4 threads). Synthesis read the ASAP7 LVT
libraries of the slow corner (SS, 0.63 V, 100 C, NLDM) and the typical views
of ``fakeram_256x128`` and ``fakeram7_256x34``, with the functional
constraints (1,176 ps). The top level was at commit 28d7403 and the bank
modules were taken from the working tree before their first commit. Three and
five banks were synthesized the same way from the same sources for
comparison. The tools and the settings are described in the tools folder.

Results
-------

=========================== ========== ========== ==========
Figure                      3 banks    4 banks    5 banks
=========================== ========== ========== ==========
cells                       31,881     38,919     49,801
registers                   8,756      11,057     13,547
clock gates                 62         81         100
standard-cell area (um2)    4,763      5,878      7,405
SRAM area in Liberty (um2)  5,224      6,966      8,707
slack by the estimate (ps)  +8         +18        +5
=========================== ========== ========== ==========

With four banks the count is 12% under the planned 44,000 synthesized
cells, and the standard-cell area is 5,878 um2 against the planned
6,800 um2. The plan expected about 52,000 cells after placement, so the
placed count should come out near 46,000 if placement adds a similar share.
The lines of the synthesis and equivalence logs behind these figures are kept
in the tools folder (``logs/first_synthesis.txt``).

The latest path runs in every bank from the forward select register of A1
(``a1_forward_wb``) through the operand mux into the adder register
``u_adder.stage_sum``, with about 30 cells. This is the two-cycle forward
loop that the specification names as a known risk, and it has the least
margin for placement.

About one inverter is written per register (8,303 ``INVx1``), because the
kit's rising-edge flop has only an inverted output and every register keeps
the polarity of the RTL.

The synthesized four-bank netlist was proved equal to the RTL by
``make equiv`` (exit 0, eight SRAMs compared at their pins).

Committed sources
-----------------

Once the bank was committed, the RTL of commit 827131c was synthesized again
in the same way, with four banks:

=========================== ==========
Figure                      4 banks
=========================== ==========
cells                       39,023
registers                   11,057
clock gates                 81
standard-cell area (um2)    5,889
slack by the estimate (ps)  0
=========================== ==========

The count moved by 104 cells. The forward loop of A1 is still the latest
path, now with no margin by the estimate of synthesis.

Not checked
-----------

No SLVT cells were allowed, and the share that placement and repair may need
is not known yet. Timing rests on the estimate of synthesis, not on a placed
layout.
