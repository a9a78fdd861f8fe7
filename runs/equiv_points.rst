Compare points of the RTL check left to random cycles
=====================================================

The ``rtl`` check of sign-off pairs each register of the final netlist with
the RTL register of the same name and proves that both compute the same next
state. In the last whole sign-off run of ``rau`` it proved 41,074 of 42,261
compare points. The other 1,187 rested on 64 random runs of 20,000 cycles,
which found no difference. The ``equiv`` check of the same run proved every
point of the final netlist against the synthesized netlist.

The pairing itself is complete. Synthesis keeps all 13,625 registers under
their RTL names, merges and copies none of them, and keeps the polarity of the
RTL behind the inverted output of the kit's flip-flop. The register record of
synthesis lists 13,625 registers as kept and 92 bits as removed because
nothing reads them. Every point that is not proved is therefore a next-state
function that the proof did not settle.

Registers
---------

======================================================= ====== ==============================================
RTL register                                            Points Content
======================================================= ====== ==============================================
``g_bank[*].u_bank.u_queue.g_entry[*].stored[67:42]``    1,032 tag field of a queue entry (``push_tag``)
``g_bank[*].u_bank.u_adder.stage_sum``                     140 magnitude sum of the first adder stage
``g_bank[4].u_bank.u_adder.stage_sign``                      1 sign of the operand of larger magnitude
``g_bank[*].u_bank.flush_dirty``, ``aging_dirty``           10 dirty bit under the flush and aging pointers
``u_dispatch.g_divided.held_bank_q``                         3 bank number, the line modulo 5
``u_dispatch.g_divided.held_index_q[7]``                     1 top bit of the low byte of the quotient
======================================================= ====== ==============================================

Bits 67 to 42 of a queue entry hold the 26-bit tag, above the set index, the
word and the value. The tag is pushed into one of the eight entries of a bank
and moves down one entry on each pop, so the same 26 bits recur in all 40
entries. Entries 5 to 7 of some banks have their bit 42 proved.

How the proof ran out
---------------------

The check hands all open points to ABC as one query, first with 100 conflicts
a node and a time-out of 3 minutes, then what is left with 3,000 conflicts and
2 minutes. Both time-outs are multiplied by ``patience``, which is 3 in the
configuration of ``rau``. In the whole run the second query wrote no answer
and no log:

.. code-block:: text

   abc.log.cmd  yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000;
                &w abc.rest.aig; &put; write_cex abc.cases'
   abc.log      (empty, no abc.rest.aig)
   abc.cases    (empty)
   report       note: not a full proof: 1187 of 42261 compare points rest on 20000
                random cycles (g_bank[0].u_bank.aging_dirty, ...)

ABC writes ``abc.rest.aig`` when it finishes, so it was stopped at the
time-out of 6 minutes, and the check then leaves every point of the query
undecided. The ``abc.aig`` of that query has 13,617 outputs, and exactly
1,187 of them are not constant. They are the lines of ``points.txt`` in the
same order, so the query can be replayed and split by group.

Replay of the last query
------------------------

The ABC command of ``abc.log.cmd`` was run on a copy of that ``abc.aig``
without a time limit, and on copies that keep the outputs of one group and
set the others to 0. Each ran on one core while other jobs ran on the machine.

==================== ====== ============= ============= ===============
Query                Points Open after    Open after    Time at
                            100 conflicts 3,000         3,000 conflicts
==================== ====== ============= ============= ===============
all points           1,187  --            910           43 min 21 s
queue tags           1,032  1,031         927           22 min 34 s
adder sum            140    140           0             3 s
adder sign           1      0             0             under 1 s
dirty bits           10     10            0             1 s
dispatch bits        4      4             3             7 s
==================== ====== ============= ============= ===============

Left to itself the query proves 277 points and leaves 907 queue tag points
(tag bits 2 to 25, with bits 2 to 4 proved in some entries) and the three
bits of ``held_bank_q``. The adder, the dirty bits and ``held_index_q[7]``
take seconds at 3,000 conflicts. They stayed open only because the tags held
the common query past its time-out.

Causes
------

*Adder stage.* The RTL aligns both operands, each with its own 54-bit shift,
and then picks one by the magnitude compare (``swap``). Synthesis moves that
select in front of the shift and builds one 27-bit shift in each bank, with
add and subtract on one adder. The proof then has to show that shifting the
chosen operand equals choosing between two shifted operands, and 100
conflicts do not settle that. Synthesis can be told to keep the two shifts as
written, with the setting given in the tools folder. The first query then
proves 109 of the 140 sum points (run 2 below), but the estimate of synthesis
loses 6 ps of slack and the worst slack with ideal clocks goes from -53.0 ps
to -190.6 ps.

*Dirty bits under the pointers.* The next state reads ``dirty_after`` at the
pointer, at the pointer plus one and at set 0. Synthesis drops the
incrementer and reads a copy of the 256-bit word that is rotated by one place
at the pointer itself. The proof has to split on the pointer to see that. It
fails at 100 conflicts and succeeds at 3,000.

*Low byte of the quotient.* ``held_index_q`` is the low byte of the line
times 0xCD. Bit 7 ends the longest carry of that product and needs the
second query.

*Queue tags.* The tag is bits 33 to 8 of ``held_line_q[33:0]`` times
0x0CCCCCCCD, the inverse of 5 modulo 2^34, plus a constant chosen by the bank
(``rau_line_divide``). The check builds its own adders for that product from
the RTL. Synthesis builds the product and the offset together as one 34-bit
sum, in the form that its timing asks for. The proof has to compare each tag
bit as a function of the 34 line bits and the bank number, and it gets harder
with every bit up the carry. Tag bits 0 and 1 close, bits 2 to 4 close in a
few entries or none, and bits 5 to 25 in none. No synthesis setting chooses the form of
a sum, and the arithmetic is the RTL's own. The RTL is frozen, so these points
stay on the random runs.

*Bank number.* ``held_bank_q`` is the line modulo 5, taken from the sum of its
nine 4-bit digits, a second sum of the two digits of that sum, and ``% 5``.
Synthesis builds the remainder as a table of 32 constants, and the check reads
``%`` as a divider. The query does not close these three bits at 3,000
conflicts. They also stay on the random runs.

The queue tags and the bank number are covered by a chain of full proofs all
the same. The project's equivalence step proves the synthesized netlist equal
to the RTL (run again on the same netlist for this record, exit 0), and the
``equiv`` check proves every register of the final netlist against the
synthesized one.

Runs
----

The ``rtl`` check was run alone (``--only rtl``, 4 cores) from copies of the
configuration of ``rau`` whose files point at a synthesized netlist and at a
DEF written from it without placement. The netlist of runs 1 and 3 was
synthesized again from the committed script and RTL and is byte for byte the
one behind the whole run. Run 2 differs only in the synthesis setting that
keeps the two shifts of the adder. The run folders are under
``build/equivstudy``.

=================== =========== ======== ========= ====== ======== =========== ========
Run                 Netlist     Patience Undecided Cells  Slack by Worst slack Time of
                                                          estimate ideal clock check
=================== =========== ======== ========= ====== ======== =========== ========
whole sign-off run  routed      3        1,187     --     --       --          1,347 s
``run1``            synthesized 3        1,191     50,114 +10 ps   -53.0 ps    758 s
``run2``            shifts kept 3        1,087     48,820 +4 ps    -190.6 ps   650 s
``run3``            synthesized 30       924       50,114 +10 ps   -53.0 ps    3,460 s
=================== =========== ======== ========= ====== ======== =========== ========

Run 1 leaves the same groups open as the whole run. Five bit-42 tag points
and ``stage_sign`` trade places between the two, at the edge of the time-out.
Run 2 leaves 1,040 tag points, 31 sum points, the 10 dirty bits, the 4
dispatch bits, one exponent bit of the adder and one egress bit. In run 3 the
second query ended after 50 of its 60 minutes, with this in ``abc.log`` and no
case in ``abc.cases``:

.. code-block:: text

   ======== ABC command line "&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000;
   &w abc.rest.aig; &put; write_cex abc.cases"
   note: not a full proof: 924 of 42261 compare points rest on 20000 random cycles
   (g_bank[0].u_bank.u_queue.g_entry[0].stored[46], ...)

Run 3 proves all 140 sum points, the 10 dirty bits, ``held_index_q[7]`` and
116 tag points (tag bits 0 and 1 in every entry, bit 2 in 32 entries and bit 3
in 7). It leaves 921 tag points and the 3 bits of ``held_bank_q``. The query
of run 2 was also replayed without a time limit. It took 35 min 33 s and left
916 tag points and the same 3 bits, so keeping the shifts adds nothing once
the query may finish.

Change proposed
---------------

``patience = 40`` in the sign-off configuration of ``rau`` gives the second
query 80 minutes. Run 3, at 30, needed 50 of its 60, and a whole run loads the
machine more than a run of one check. The change touches no netlist, so cells
and timing stay as they are, and it brings the undecided points from 1,191 to
924 as in run 3. Every time-out of a whole run becomes 13 times longer than
now, and the ``rtl`` check takes about an hour. The setting of run 2 is not
proposed, because the longer query proves the sum points anyway and the
setting costs slack on the forward loop of the adder.

Routed netlist at patience 40
-----------------------------

The ``rtl`` check was then run alone with patience 40 on the routed layout
of the whole run of commit 4fee2ba (``build/signoff/rau.rtl40`` of that
checkout, 2 cores, 60 minutes beside two other sign-off runs):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3614 s
         note: not a full proof: 921 of 42261 compare points rest on 20000 random cycles
         (g_bank[0].u_bank.u_queue.g_entry[0].stored[46], ...)

It leaves 918 tag points and the 3 bits of ``held_bank_q``, and proves the
adder, the dirty bits, ``held_index_q[7]`` and 114 tag points. The whole run
and the release run used patience 3 and report 1,187. The configuration now
sets patience 40, so that the next whole run takes the longer proof.

Not run
------- The grouped replays set
the other outputs to 0, and ABC may take another path through a query that
holds all of them. The 924 points that remain rest on the random runs and on
the chain of proofs above.
