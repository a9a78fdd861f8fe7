Brivet-RAU interface
====================

Brivet-RAU accepts FP32 add-stores from the tile router on the ingress link,
combines updates to the same address in pending-sum banks and sends the
combined add-stores to home memory on the egress link. It also carries the
compute tiles' broadcast bus from its west edge to its east edge. This manual
gives everything that is visible at the ports, in enough detail to verify the
block from them. Internal names that tests may observe are listed at the end.

All timing is in cycles of ``clk``. Cycle numbers count rising edges: the
values present during cycle *n* are sampled at the end of cycle *n*.

Parameters
----------

============= ======= ========================================================
Name          Default Meaning
============= ======= ========================================================
``NUM_BANKS`` 5       Number of accumulate banks, 3, 4 or 5.
============= ======= ========================================================

Ports of ``rau``
----------------

================== ===== ===== ===========================================
Port               Dir   Width Function
================== ===== ===== ===========================================
``clk``            in    1     Clock, 850 MHz in mode ``func``
``rst_n``          in    1     Synchronous reset, active low
``ig_valid``       in    1     Ingress flit present
``ig_flit``        in    96    Ingress flit
``ig_credit``      out   1     One ingress buffer entry freed
``eg_valid``       out   1     Egress flit present
``eg_flit``        out   192   Egress flit
``eg_credit``      in    1     One egress credit returned by the router
``thru_w_data``    in    256   Through bus from the west neighbour
``thru_w_side``    in    16    Through-bus sideband from the west neighbour
``thru_e_data``    out   256   Through bus to the east neighbour
``thru_e_side``    out   16    Through-bus sideband to the east neighbour
``scan_en``        in    1     Scan shift enable, 0 in functional operation
``scan_in``        in    16    Scan chain inputs
``scan_out``       out   16    Scan chain outputs, tied low in the RTL
================== ===== ===== ===========================================

``ig_credit`` and ``eg_valid`` are driven directly by registers. ``eg_flit``
is driven by the egress output register and is only meaningful while
``eg_valid`` is 1.

Ingress link
------------

The ingress link carries one flit a cycle under credit flow control. The
block has a four-entry ingress buffer. The router starts with no credits after
reset and the block returns the four credits as single-cycle pulses on
``ig_credit``. The router may send a flit (``ig_valid`` = 1) in any cycle in
which it holds a credit, and spends that credit. Each buffer entry that is
read out returns one credit. Credits are returned one a cycle in order, so a
credit can wait behind earlier ones. A flit sent without a credit is a
protocol error and its outcome is undefined.

With no earlier credit waiting, the credit loop is three cycles: an entry read
out in cycle *n* is credited on ``ig_credit`` in cycle *n* + 1, and the router
can use that credit for a flit in cycle *n* + 2. After reset, a router that
sends a flit in every cycle from *e* + 3 (section `Reset`_) receives each
credit in cycle *n* + 2 until a cycle passes with no entry read out. In both
cases the four entries sustain one flit a cycle.

Ingress flit
~~~~~~~~~~~~

========= ==========================================================
Bits      Field
========= ==========================================================
[95:94]   Kind: 0 add-store, 1 flag store, 2 configuration write,
          3 status read
[93:72]   Reserved, ignored
[71:40]   Data: the FP32 addend, the flag value or the register value
[39:0]    Address: byte address for an add-store or flag store, the
          register number in bits [3:0] for a configuration write or
          a status read
========= ==========================================================

An add-store or flag store addresses one 32-bit word. Address bits [1:0] are
ignored. For configuration writes and status reads, address bits [39:4] are
not decoded and are returned unchanged in a status reply.

Egress link
-----------

The egress link carries one flit a cycle under credit flow control. The block
starts with no egress credits after reset. The router returns credits as
single-cycle pulses on ``eg_credit``, at most one a cycle, and at most 15 may
be outstanding. The block sends a flit (``eg_valid`` = 1 for one cycle) only
while it holds a credit, and spends one credit per flit. A credit returned in
cycle *n* can be spent on a flit in cycle *n* + 2 at the earliest.

Egress flit
~~~~~~~~~~~

========= ==========================================================
Bits      Field
========= ==========================================================
[191:190] Kind: 0 combined add-store, 1 flag store, 2 status reply,
          3 not used
[189:172] Reserved, zero
[171:168] Word mask
[167:128] Address
[127:0]   Data, word *i* in bits [32 *i* + 31 : 32 *i*]
========= ==========================================================

.. csv-table::
   :header: "Kind", "Address", "Word mask", "Data"

   "combined add-store", "line address, [3:0] = 0", "words that hold a partial sum", "partial sums, zero where the mask is 0"
   "flag store", "flag address, [1:0] = 0", "one bit, word address [3:2]", "flag value in its word, others zero"
   "status reply", "address field of the status read", "``0001``", "register value in word 0, others zero"

Home memory adds each word of a combined add-store whose mask bit is set to
the word it holds.

Address split
-------------

A line is 16 bytes. The line address is ``addr[39:4]`` and the word is
``addr[3:2]``. The bank is the line address modulo ``NUM_BANKS``. The quotient
of that division gives the set index in bits [7:0] and the tag in the
remaining bits. A combined add-store's address is rebuilt as
``((tag * 256 + index) * NUM_BANKS + bank) * 16``.

=========== ========== ============ ==========
NUM_BANKS   tag bits   epoch bits   quotient
=========== ========== ============ ==========
3           27         3            35 bits
4           26         4            34 bits
5           26         4            34 bits
=========== ========== ============ ==========

Each bank holds 256 lines of four FP32 words. A line holds the partial sums of
one line address, a valid bit for each word, and the age epoch of its first
update. A line with any valid bit set is dirty.

Addition
--------

Addition is IEEE 754 binary32 with round to nearest, ties to even, with these
differences:

- A subnormal operand is taken as a zero of the same sign.
- A subnormal result is returned as a zero of the same sign. Because both
  operands are normal or zero, such a result is exact before it is flushed.
- Every NaN result is the canonical NaN ``0x7FC00000``, whatever the
  operands' payloads.
- The sum of two opposite infinities is the canonical NaN. The sum of an
  infinity and a finite value is that infinity.
- The exact sum of two operands of opposite sign that cancel is +0. The sum
  of two negative zeros is -0.

The first update of a word in a line stores the canonical form of the addend
without an addition: a subnormal becomes a zero of its sign, a NaN becomes
``0x7FC00000``, and everything else, including -0, is stored unchanged. Each
later update of the word adds the addend to the stored partial sum:
``sum = fadd(sum, addend)``. Updates of one address therefore combine in the
order in which their flits arrived on ingress.

Operation
---------

Add-stores
~~~~~~~~~~

An add-store is decoded, split into bank, set index and tag, and queued in
its bank's eight-entry queue. Each bank reads the line of the set index,
compares the tag and then:

- on a hit, or if the set is empty, adds the addend to the word, or stores
  it if the word was not valid, and writes the line back;
- on a conflict miss (the set holds a dirty line of another tag) sends the
  old line to egress as a combined add-store and starts a new line with one
  valid word;
- on a hit to a line that is two or more epochs old (see `Accumulate window`_)
  sends the old line to egress as on a conflict miss and starts a new line
  with the addend.

Add-stores are taken from ingress in order, one a cycle. A bank can complete
one add-store every two cycles to one line. Add-stores to different lines of
one bank that each read their line from the SRAM also complete at one every
two cycles (512 in 1,024 cycles, with aging on or off). With line addresses
that take the banks in turn, the block accepts one add-store every cycle. With
every add-store to one address it accepts one every two cycles. Two lines of
one bank updated in turn, one flit a cycle, also complete at one a cycle with
aging on while no other set of that bank is dirty, because the aging sweeper
skips the set of the previous cycle's operation and visits no clean set. With
other dirty sets in the bank, the aging sweeper takes one cycle after every 56
busy cycles (section `Accumulate window`_).

Flag stores
~~~~~~~~~~~

A flag store orders home memory: it leaves egress after every partial sum of
every add-store that arrived before it, and before any partial sum of an
add-store that arrives after it.

When the flag store is decoded, ingress stops issuing the flits behind it.
When the queues and pipelines of every bank are empty, every bank sweeps all
its dirty sets and sends their lines to egress. The flag store is released to
egress when every bank's queue, pipeline, sweep and eviction buffer are
empty, no dirty line remains, and every line evicted before it has been
placed into the egress output register. It is then sent as the next flit
after those lines, and ingress resumes in the cycle after it is sent. A flag
store costs at least 256 cycles of sweep in each bank. In an idle block with
no dirty line and with egress credits, a flag store whose flit is on ingress
in cycle 0 leaves egress in cycle 265, with three, four or five banks, at
every idle flush count, because an idle period over a block with no dirty line
starts no pass (section `Idle flush`_). A flag store meets a running idle
flush pass only where a line was dirty when the idle period fell due. It then
starts its sweep when that pass has ended, so it leaves up to about 256
cycles later, and later still where the pass waits for eviction room.

Status reads are held behind a flag store like every other flit.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

========= ==================== ======= ========================================
Register  Name                 Width   Meaning
========= ==================== ======= ========================================
0         accumulate window    24      Epoch period in cycles, 0 turns aging off
1         idle flush count     16      Idle cycles before an idle flush, 0 off
========= ==================== ======= ========================================

Both registers are 0 after reset. A configuration write takes the register
value from data bits [23:0] or [15:0] and ignores the other bits. Writes to
register numbers other than 0 and 1 are ignored. A configuration write takes
effect in the cycle after it is decoded, so every add-store behind it on
ingress sees the new value. A window of 1 to 2,047 cycles is raised to 2,048
with a 4-bit epoch (four or five banks), and a window of 1 to 4,095 to 4,096
with a 3-bit epoch (three banks). The register holds and reads back the raised
value. A window write keeps the running epoch period, or shortens it to the
new window where that is shorter than what remains of the period. A write to
a window of 0 starts a full period, and a write of 0 stops the epoch. The
epoch number is kept.

Status registers
~~~~~~~~~~~~~~~~

A status read returns one register in a status reply. It is decoded in order
with the other flits, and the value is taken in the cycle in which it is
decoded.

========= ====================== ====================================================================
Register  Name                   Value
========= ====================== ====================================================================
0         accumulate window      the window register, zero-extended
1         idle flush count       the idle flush register, zero-extended
2         add-stores accepted    add-stores decoded since reset, modulo 2^32
3         lines sent             combined add-stores sent on egress since reset, modulo 2^32
4         flags sent             flag stores sent on egress since reset, modulo 2^32
5         arithmetic exceptions  bit 0 NaN sum, bit 1 overflow, bits [31:2] 0 (release 1.2 and later)
other     reserved               0
========= ====================== ====================================================================

The block holds one status reply at a time. A second status read that
reaches decode while a reply still waits for egress is not decoded, and stops
ingress until that reply has been sent. With egress credits withheld, a status read therefore holds
every flit behind it once one reply is pending.

Arithmetic exceptions
~~~~~~~~~~~~~~~~~~~~~

Home memory receives only combined sums, so the block records two arithmetic
exceptions of the sums that it forms in status register 5. It is present
from release 1.2.

=== ========== ===============================================================
Bit Name       Set when
=== ========== ===============================================================
0   NaN sum    a word that an add-store writes is NaN: the sum of +inf and
               -inf, a sum with a NaN term, or the first update of a word with
               a NaN addend, which is stored as ``0x7FC00000``
1   overflow   the sum of two finite terms rounds to infinity, that is, its
               exact value lies at or beyond the largest finite magnitude
               plus half a unit in the last place
=== ========== ===============================================================

The sum of an infinity and a finite value is that infinity and sets no bit,
and so does the first update of a word with an infinite addend. A sum that
is flushed to zero sets no bit. Bits [31:2] read 0.

Both bits are sticky and are cleared by reset. A status read of register 5
returns the bits and clears the bits that it returns. An exception is held in
the register from the cycle after its add-store's line is written to the
bank's SRAMs (section `Latency`_). The first read of register 5 decoded in
that cycle or later returns it. A read of register 5 decoded in the cycle of
the write itself replies without it and leaves it set for the next read. Each
exception therefore appears in the reply of exactly one read of register 5,
the first one decoded after it is held, and none is lost. Several exceptions
of one kind between two reads give one bit. A read held behind a pending
reply is not decoded until that reply has been sent, and clears nothing
before then.

A status read with nothing ahead of it on ingress is decoded in the cycle
after its flit is on ingress. Behind an add-store that waits for room in its
bank queue, the decode cycle of the next flit is free. For a lone add-store
whose flit is on ingress in cycle 0, the add-store's line is written at the
end of cycle 6 (four banks) or 7 (three or five banks), so a status read of
register 5 whose flit is on ingress in cycle 6 or later (four banks), or 7 or
later (three or five banks), returns its exception. A read whose flit arrives
earlier replies without it, and the next read of register 5 returns it.

A status read does not wait for older add-stores that are still in a bank
queue. To collect the exceptions of every earlier add-store, software sends a
flag store and then the status read, which is held behind the flag store like
every other flit (section `Flag stores`_).

Accumulate window
~~~~~~~~~~~~~~~~~

The accumulate window sets the epoch period. A free-running epoch number
(3 or 4 bits) advances once per window. Each line records the epoch of its
first update. An aging sweeper in each bank visits the dirty sets in turn
and evicts a line whose age (current epoch minus its epoch, modulo the epoch
range) is two or more. The sweeper uses port cycles that add-stores leave
free. When its bank has had add-stores waiting and no free cycle for 56
cycles, it takes one cycle. The limit is 56 rather than 64 because a forced
visit can still wait up to four cycles for the write port, and 256 visits
must fit in 16,384 cycles. A set that the operation of the previous cycle
holds is skipped and the sweeper moves on; such a stream evicts its own old
line when it hits it. The sweeper waits, and does not skip, on the write
port and on the eviction room. A skip clears the count of backlog cycles to
zero, as a visit does, so the count of 56 starts again after the last skip.
A full pass over 256 sets takes at most 16,384 cycles.

A line is evicted by aging only after the epoch has advanced twice since its
first update, and two advances are a window apart. With the window at *W*, a
line that leaves egress for its age (not for a conflict miss, a flag store or
an idle flush) therefore leaves at least *W* cycles after its first update.
A window of 0 stops the epoch and the sweeper. Lines that were already
evicted still leave, and after that a line leaves only on a conflict miss, a
flag store, an idle flush, or a hit by an add-store while it was already two
or more epochs old.

Idle flush
~~~~~~~~~~

The idle flush count starts a sweep of every dirty set in every bank after
that many consecutive quiet cycles. A cycle is quiet when ``ig_valid`` is 0,
no flit waits in the ingress buffer, no flag store is in progress and every
add-store taken from ingress has been written into its bank. The idle counter
restarts in every other cycle, so an idle block flushes once per idle period,
and only after the add-stores of the flits before the idle period have been
written, also where they waited behind a flag store, behind add-stores to the
same line or for eviction room. No idle flush falls due while a flag store is
in progress. An idle period that falls due while no bank holds a dirty line
starts no pass, since a quiet block gains no dirty line. A flag store leaves
no dirty line, nor does an idle flush pass during which no add-store arrives,
so the idle periods after them, also those that a configuration write or a
status read starts again, start no pass until an add-store arrives. A pass
over the 256 sets of a bank runs to its end: the flit that ends the idle
period does not stop it, so sparse flits cannot keep the flush away from the
upper sets. An idle period that falls due while a pass still runs and a bank
holds a dirty line extends the pass instead of starting a new one. The pass goes on from the set that it has
reached, wraps from set 255 to set 0, and ends at the set before the one that
it had reached. Each set is so visited exactly once after the later idle
period falls due, as in a pass from rest. An idle flush does not hold ingress
and sends no flag store.

With an idle flush count of *C*, egress credits returned promptly and *N*
dirty lines in the block, each of these lines has left egress within
*C* + 256 + *N* + 64 cycles of the first quiet cycle of the idle period, at
every count from 1. Each bank visits one set a cycle and waits for eviction
room only in cycles in which egress sends another line. The 64 cycles cover
the pipeline, the credit loop and the start of the flush. With egress credits
returned promptly, the first quiet cycle comes at most 128 cycles after the
later of the last ingress flit and the departure of a flag store among those
flits. The ingress buffer, the divide stage and the bank queues hold at most
45 add-stores, and each is written within two cycles of the one before it.
Add-stores that wait for eviction room while egress credits are withheld are
written once credits return, and the idle period begins after them. Flits that
follow the idle period do not stop the pass, but their add-stores take a
bank's port before its sweeps. The bound holds while they leave each bank a
free issue cycle for each of its dirty sets; a bank kept busy in every cycle
takes a dirty set at least every 60 cycles, as the aging sweeper does.

Longest pending time
~~~~~~~~~~~~~~~~~~~~

With the window at *W* cycles and egress credits returned promptly, a
partial sum reaches egress at most 2 *W* + 16,384 + 64 cycles after the first
update of its line. With the window and the idle flush off, a partial sum
stays pending until a conflict miss or a flag store evicts it.

Latency
~~~~~~~

A lone add-store whose flit is on ingress in cycle 0 is written to its
bank's SRAMs at the end of cycle 6 (the seventh edge) with four banks, and at
the end of cycle 7 with three or five banks, which need one more stage to
divide the line address. This holds with idle-flush and aging sweeps active,
provided the block had egress credits. Each bank keeps one eviction buffer
entry that a sweep may not take, so a lone add-store finds room.

Through bus
-----------

``thru_w_data`` and ``thru_w_side`` are registered at the west edge and again
at the east edge, and the second register drives ``thru_e_data`` and
``thru_e_side``. The value on the west ports in cycle *n* is on the east
ports in cycle *n* + 2, in every cycle, including every cycle of a reset. The
bus has no valid, no enable and no backpressure. Across two abutted
instances the latency is four cycles.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled by a pin register and
distributed through two further register stages, so every register with a
reset clears at the same edge. The link ends (ingress buffer and credit
return, egress credit counter and output register) are reset from the pin
register. The router's ends of both links must be reset in the same cycles as
``rst_n``. Let cycle *e* be the first cycle with ``rst_n`` at 1 after a reset.

================================ ==========================================
Event                            Cycle
================================ ==========================================
minimum reset length             ``rst_n`` at 0 for 3 consecutive cycles
``eg_valid`` and ``ig_credit``   0 from the second cycle with ``rst_n`` at 0
                                 until the link ends leave reset
egress credit counted            a pulse on ``eg_credit`` in cycle *e* or
                                 later; pulses in earlier cycles are lost
first ``ig_credit`` pulse        cycle *e* + 2, then one a cycle to *e* + 5
first ingress flit accepted      cycle *e* + 3
through bus                      unaffected
================================ ==========================================

A flit sent on ingress during a reset is discarded. All pending sums, queued
flits, configuration and status registers are lost by a reset. The SRAMs are
not cleared: every set is empty after reset because the dirty bits are
cleared.

Requests that meet
------------------

=============================================== ==============================================================
Case                                            Outcome
=============================================== ==============================================================
same address, back to back                      The second waits one cycle in its bank queue and takes the
                                                first's result from the forward network. Both terms combine
                                                in arrival order.
same address, gap of 1 to 3 cycles              Taken from the forward network, no SRAM read. In order.
same address, gap of 4 cycles or more           Read from the SRAM after the earlier write; a gap of exactly
                                                4 waits one cycle for the write port. In order.
other words of one line                         Combine into the same line and leave in one flit with several
                                                mask bits set.
other tags in one set                           The later add-store evicts the earlier line (conflict miss).
                                                The evicted partial sums leave before any later partial sum
                                                of the same addresses.
partial sums of one address                     Leave egress in the order of their terms.
lines of different addresses                    Order on egress is free, except around flag stores.
flag store against older add-stores             Every older partial sum leaves first.
flag store against newer add-stores             Newer add-stores are not decoded until the flag store has
                                                been sent, so their sums leave after it.
idle flush or aging sweep against an add-store  The sweep takes the line as the pipeline holds it. Terms
                                                that issued before the sweep leave in the evicted line,
                                                terms after it start a new line. Every term reaches egress
                                                exactly once.
sweeps against a lone add-store                 A sweep never issues to the set of an add-store being pushed
                                                into its bank, and leaves an eviction entry free, so the lone
                                                add-store keeps its latency.
configuration write in mid-traffic              Takes effect for every flit behind it.
status read with egress blocked                 The reply waits for a credit; a second status read holds
                                                ingress until the first reply is sent.
status reply against a later flag store         Order on egress is free.
status read of register 5 against a new         The exception is not in the reply and stays set for the next
exception in the same cycle                     read of register 5 (section `Arithmetic exceptions`_).
exceptions in several banks in one cycle        Each sets its bit. One read returns them together.
reset in mid-traffic                            Everything pending is lost; the through bus continues.
credits and flits in the first cycle after      Egress credits from cycle *e* count. The first ingress credit
reset                                           is returned in cycle *e* + 2.
=============================================== ==============================================================

Observable internal names
-------------------------

Tests that observe the SRAM writes use these hierarchical names.

============================================== ===========================================
Name                                           Meaning
============================================== ===========================================
``g_bank[i].u_bank``                           bank *i*
``g_bank[i].u_bank.u_data_ram.u_macro``        data SRAM ``fakeram_256x128`` of bank *i*
``g_bank[i].u_bank.u_tag_ram.u_macro``         tag SRAM ``fakeram7_256x34`` of bank *i*
============================================== ===========================================

A write is the edge at which the macro samples ``ce_in`` and ``we_in`` both
at 1.
