Reference and protocol models
=============================

The reference model and two Murphi models stand beside the RTL. The reference
model gives the bit-exact result of every addition and checks flit traces of
the whole block. The Murphi models check the ordering protocol of the links
and the bank pipeline cycle by cycle, at the smallest size at which requests
collide. ``make model`` runs all of them outside CI (about seven minutes on
four threads, on a machine shared with other jobs).

Reference model
---------------

``model/rau_model.py`` uses the Python standard library only. ``fadd`` adds
two binary32 patterns in exact integer arithmetic and then rounds once, with
the flush, NaN and zero rules of the interface manual (section Addition).
``canon`` gives the value stored by the first update of a word. The address
split and its rebuild cover three, four and five banks.

The trace checker reads one flit a line, in time order:

========= ============================================================
Line      Meaning
========= ============================================================
``I HEX`` ingress flit, 24 hex digits
``E HEX`` egress flit, 48 hex digits
``R``     reset, after which every pending term is forgotten
========= ============================================================

Each word of a combined add-store must be the in-order fold of a contiguous
run of the pending terms of its address, taken from the flits above it in the
trace. Where zeros make two runs fold to the same value, every run is kept
open until a later flit or flag store decides it. A flag store must follow
every older term and must match its own ingress flit. Flits that arrive behind
an unsent flag store are decoded only after it leaves. Status replies are
checked exactly, except the lines-sent and flags-sent counters, which must
lie between their values when the read arrived and when the reply left. At the
end every term must have left, unless ``--allow-pending`` is given.

=============================================== ===============================
Command                                         Result
=============================================== ===============================
``python3 model/rau_model.py --self-test``      adder, address and checker tests
``python3 model/rau_model.py --check TRACE``    ``PASS`` or ``FAIL`` with the line, exit 1 on failure
``python3 model/rau_model.py --run INGRESS``    untimed egress trace of an ingress flit list
``python3 model/rau_model.py --fadd A B``       one sum
=============================================== ===============================

The model is untimed. It keeps the idle flush count only as a register for
configuration writes and status reads, and its block sends lines only on a
conflict miss or a flag store. It has no idle flush and checks no pending
bound: the trace checker takes the lines of an idle flush like any other line
that folds pending terms in order. The idle flush rule is checked by the bank
pipeline model and the benches.

The self-test compares ``fadd`` with the host adder on about 40,000 random
normal sums and on known corner sums. It then plants seven faults in traces
from the untimed model (a lost line, a repeated line, a flipped data bit,
data outside the mask, a flag ahead of an older line, a wrong status value
and a wrong line address) and fails unless the checker rejects each one.

Test vectors
------------

``model/gen_cases.py`` writes the vectors with a fixed seed. Each file starts
with one comment line that names the generator, then one hex word a line for
``$readmemh``. ``make model`` regenerates both files and compares them with
the committed copies.

============================ ===== ========================================
File                         Lines Word
============================ ===== ========================================
``tests/cases/fp_add.hex``   1024  96 bits, ``{a, b, fadd(a, b)}``, a on top
``tests/cases/canon.hex``    64    64 bits, ``{a, canon(a)}``
============================ ===== ========================================

The first 433 additions are corner cases: every pair of 16 special values
(zeros, subnormals, the smallest and largest normals, one, infinities and
NaNs), NaN payloads, subnormal operands, exact cancellation, results below
the normal range, overflow, carries out of the mantissa, ties to even and odd
at every exponent difference that reaches the rounding bit, and large
exponent differences. The rest are random normals, most with close exponents.

Link and ordering model
-----------------------

``murphi/link_order.m`` models the router and the block as message handlers.
The router sends add-stores and flag stores against its ingress credits and
returns egress credits. The block decodes in order, holds decode behind a
flag store, keeps one line per bank, evicts on a conflict, sweeps for a flag
store or an idle flush and sends lines and flag stores against its egress
credits. Lines A and B share the one set of bank 0 and line C sits in bank 1.
A reset clears both link ends and every message in flight at once, and the
core then leaves the reset tree later.

A message that a state does not expect is an error: an ingress flit without a
credit, an ingress or egress credit beyond the buffer it stands for, an
egress flit that the router has not granted, and a flag store that is not
pending. The router side checks data and order on every flit received.

============================== ============================================
Check                          Rule
============================== ============================================
data                           every term leaves once, under its address,
                               and never after a reset that dropped it
order of one address           every older term of the address has left
flag store against older items every older item has left or was reset
flag store against newer items no newer term leaves before it, and no newer
                               add-store reaches a bank queue while it waits
deadlock                       from every state, all items can leave and the
                               block can drain (liveness)
============================== ============================================

============================ ======= ===============================
Size                         Value   Design
============================ ======= ===============================
items from the router        4       unbounded
ingress buffer entries       4       4
egress credits               2       up to 15
banks                        2       3 to 5
bank queue entries           1       8
sets per bank                1       256
eviction buffer entries      1       4
resets                       1       any
============================ ======= ===============================

The model leaves out status reads, configuration writes, the bank pipeline
(each bank operation is one step, and the pipeline model covers the rest) and
the latency of the ingress wires, which hold no state of their own. The idle
flush may start whenever the ingress buffer is empty. With one set a bank, a
bank's pass still has its one set to visit while it runs, so a start that
meets it changes nothing, under the delivered rule (start dropped, DR-63) and
under the idle flush ECO (pass extended) alike; the bank pipeline model checks
where the two differ.

Bank pipeline model
-------------------

``murphi/bank_pipeline.m`` steps one bank through one clock cycle per rule.
Each cycle chooses the ingress input (nothing, an add-store, the flag store
or the start of an idle flush), whether egress takes a flit, and whether the
epoch advances. An add-store spends one cycle in DC and then waits in the
queue, whose head may issue in the next cycle.

The flush sweeper follows the idle flush ECO (design review DR-63). A flush
start from rest, for a flag store or an idle flush, runs a pass over sets 0 and
1. An idle flush start may also arrive while a pass runs: it then extends the
pass, which goes on from its pointer, wraps after the last set, and ends at
the set before the one its pointer holds after the cycle of the start (the
set of that cycle itself when the pointer advances in it), as in
``eco/idle_flush.patch``. No idle flush start arrives while a flag store waits
or is swept. The pass pointer and its last set go back to 0 and 1 when a pass
ends, where the RTL leaves them, since nothing reads them then.

The issue source follows the youngest operation to the same set still in the
pipeline.

========================= =================================================
Same-set operation        Issuing operation
========================= =================================================
issued 1 cycle before     waits
issued 2 cycles before    takes the line from the WB register, no read
issued 3 cycles before    takes the line from the second register, no read
none, or 4 or more before reads the SRAM, unless an add-store in WB writes at
                          this edge
========================= =================================================

The issuing operation also needs room in the eviction buffer: the free entries
must cover every operation in RD and A1 (whose tags are not yet compared),
every operation in A2 and WB that evicts, and the issuing operation itself. A
sweep needs one entry more, which is kept for add-stores. An add-store wins
the port, and no sweep issues while an add-store is in DC. Flush sweeps wait
on a blocked set. The aging sweeper visits one set in each cycle that is free
of add-stores. It skips a clean set and a set held by an operation of the
previous cycle, and waits on the write port and on the eviction room.

Terms are numbered in arrival order and each word holds the set of terms
folded into it, so the fold order is checked at every merge. The epoch is
abstracted to the age of each line (new, one advance, old), which saturates
at old, and an advance ages every copy of a line at once, in the SRAM and in the pipeline registers.

============================== ============================================
Check                          Rule
============================== ============================================
data                           every term leaves exactly once, under its
                               address, and every term is held exactly once
                               (sent, in the eviction buffer or in a dirty
                               line) whenever the pipeline is empty
order                          terms of one word combine in arrival order,
                               and partial sums of one address leave in order
flag store                     leaves after every older term
dirty lines                    a sweep that keeps a line finds the SRAM
                               already holding it, so no write is lost
eviction buffer                never overflows
lone add-store latency         with no other add-store in the bank and egress
                               never refused, it issues in the cycle after
                               its push
aging                          a line that is old when an aging pass starts
                               has left by three cycles after the pass ends,
                               when egress was never refused
later idle flush start         a line dirty when an idle flush start meets
                               a running pass (after that cycle's write) has
                               left, or its set has been visited, when the
                               pass ends; so it is swept within two set
                               visits of the start (256 in the design)
deadlock                       from every state the bank can drain (liveness)
============================== ============================================

============================ ======= ===============================
Size                         Value   Design
============================ ======= ===============================
sets                         2       256
tags                         2       26 or 27 bits
words per line               1       4
terms                        3       unbounded
bank queue entries           2       8
eviction buffer entries      2       4
flag stores                  1       any
idle flush starts            any     one an idle period
epoch                        3 ages  16 or 8 epochs
============================ ======= ===============================

The model leaves out the ingress buffer, dispatch and the divider stage of
three or five banks, the 64-cycle forced sweep slot, reset, status reads and
the epoch counter itself, and idle flush starts during a flag store's wait or
sweep (add-stores are held then, so no line is dirtied behind a flag store's
pass). Saturating ages stand for the rule that the epoch
never wraps between two visits of a line. The latency and aging checks hold
only on paths on which egress never refused a flit.

Results
-------

Run with Rumur 2025.02.02 on four threads. Each fault is a switch in the
model and must give its counterexample. A fault run stops at its first error;
with four threads the states it explores, and its counterexample, vary from
run to run.

=================================== ========== ========= ======================================================
Run                                 States     Time (s)  Result
=================================== ========== ========= ======================================================
link order, fixed rules             4,025,578  37        no error
flag store sent before evictions    79,921     0         flag store sent before an older item
egress credit counter on the tree   5,426,326  62        liveness violated, no line leaves after the reset
bank pipeline, fixed rules          1,842,283  139       no error (no later idle flush starts)
bank pipeline, later flush starts   3,179,708  44        no error (no drain check)
room rule without the issuer        20,585     0         eviction buffer overflow (buffer of one entry)
sweeps without the reserved entry   256,117    2         lone add-store did not issue after its push
aging without the old-line-hit      853,373    8         old line still pending after a full aging pass
flag released on an empty sweep     126,300    1         flag store sent before an older term
aging skips on port and room        666,580    6         old line still pending after a full aging pass
flush start dropped (DR-63)         12,729     0         line dirty at a later idle flush start still pending
                                                         when the pass ends
last set ignores the advance        4,264      0         line dirty at a later idle flush start still pending
                                                         when the pass ends
=================================== ========== ========= ======================================================

The bank pipeline model runs twice without a fault. Idle flush starts during
a pass nearly double the states, and the drain check takes most of the time of
a run: the whole model, run once by hand, gave no error on 3,179,708 states in
297 s on a shared machine, at the 300 s time-out of a run. The first run
(``LATER_FLUSH_STARTS=false``) keeps idle flush starts to a bank at rest, with
exactly the states of the model before the idle flush ECO, and checks
everything including the drain; the second (``DRAIN_CHECK=false``) lets them
arrive during a pass and checks everything but the drain. The fault runs use
the whole model, the two idle flush faults without the drain check.
``make model`` took 6 min 15 s before the idle flush ECO and 7 min 1 s after
it, on the same shared machine.

Two further runs are not part of ``make model``. With two words per line the
bank pipeline model reaches 14,260,000 states in 228 s without an error, but
the drain check had not finished after a further ten minutes and was stopped,
so that size is checked for safety only. The drain check of the bank model
was seen to fail on a copy with the idle flush, the flag store and the epoch
advance removed, where dirty lines can never leave.

The room fault overflows a buffer of two entries only after three evictions
with egress blocked, and three terms give at most two. That run therefore sets
the depth to one, where the reserve leaves no entry for sweeps.

Findings
--------

**Aging sweeper skips on the port or the room.** The interface manual lets
the aging sweeper skip a set that any issue rule blocks. A set blocked only
by the write port or the eviction room is then left for a whole further pass.
In the counterexample, add-store t0 to set 0 issues in cycle 3, t1 to set 1
in cycle 5 and t2 to set 0 in cycle 6 (forwarded from the second register).
Two epoch advances in cycles 7 and 8 make the line of set 0 old. The pass ends in cycle 9
with that line old. In cycle 10 the sweeper reaches set 0 while t2 writes at
that edge, and skips it. In cycle 11 it sweeps set 1 and the pass ends again
with the old line still pending. Writes of other sets can fall on the
sweeper's visit in later passes too, so the longest pending time of the
interface manual (section Longest pending time) is not guaranteed. The model therefore skips only a set
held by an operation of the previous cycle, which evicts the old line itself,
and waits on the port and the room. With this rule every check passes.

**Idle flush start during a running pass (DR-63).** Before the idle flush
ECO the model let an idle flush start only with no pass running, so the start
that the interface manual dropped never met a pass, and the model could not
show its cost. With the start allowed during a pass and dropped
(``FAULT_FLUSH_START_DROPPED``), an idle flush starts from rest while an
add-store to set 0 is in A1; in the next cycle the pass skips set 0, still
clean; in the cycle after, the add-store writes set 0 and a second idle flush
start arrives as the pass leaves set 1. The start is dropped, and the pass
ends with the line of set 0 pending until aging or a further flush, the
fault of DR-63. With the extended pass every check passes. A pass that
extends to the set before the pointer of the start's cycle even when the
pointer advances in it (``FAULT_LAST_IGNORES_ADVANCE``) misses a set that is
written in the cycle of the start as the pass leaves it, and fails the same
check.

**Decisions taken in the pipeline model.** The dirty bit is read in RD, after
the WB of the previous edge. A read issued four cycles after a sweep of its
set therefore sees the cleared bit, and the stale SRAM line is never used.
The second register holds every WB line, sweeps included, so an operation
three cycles behind a sweep takes the empty line. A sweep that keeps a young
line writes nothing, and the model shows that the SRAM always holds that line
already. Operations in RD and A1 count as possible evictions in the room
rule. The flag store sweep starts only when DC, queue and pipeline are empty
and any idle flush has finished.

Counterexamples as tests
------------------------

Each counterexample below is a cycle sequence for the testbench.
``model/murphi_trace.py LOG`` prints a Rumur log one cycle a line.

=================================== ==============================================================
Counterexample                      Sequence
=================================== ==============================================================
aging skips on port and room        as in Findings, with the window at its minimum and egress open
room rule without the issuer        aging sweep of set 1 issues, then an add-store to the old line
                                    of set 0 issues with the sweep in flight and egress blocked
sweeps without the reserved entry   an add-store evicts an old line, and an idle flush sweep
                                    issues in the cycle in which a lone add-store arrives
aging without the old-line-hit      add-stores to one set every two cycles while its line turns
                                    old, the sweeper skipping the set after each one
flag released on an empty sweep     a flag store behind a dirty line, with egress open as the
                                    flush sweep of that line issues
flag store sent before evictions    a conflict miss whose line waits for egress credits when a
                                    flag store is decoded
egress credit counter on the tree   reset with egress credits returned in the first cycles after
                                    the reset ends, then add-stores and a flag store
flush start dropped (DR-63)         as in Findings: an idle flush from rest while an add-store to
                                    set 0 is in A1, then a second idle flush two cycles later, as
                                    the add-store writes set 0 and the pass leaves set 1
last set ignores the advance        an idle flush from rest, add-stores to set 1, and a second idle
                                    flush in the cycle in which the pass leaves set 1 while the
                                    first add-store writes it
=================================== ==============================================================
