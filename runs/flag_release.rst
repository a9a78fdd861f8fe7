Flag store release and idle flush
=================================

With five banks the testbench run ``test=mixed,seed=2`` failed at commit
f8802c7's parent:

.. code-block:: text

   BENCH FAIL cycle 8424 (mixed): egress stalled since cycle 6423 with 15
   credits held, 1 flags and 1 replies due, last flit out at 6398

A trace of the flush sequencer showed the flag store waiting in its drain
state with some bank never idle. With the accumulate window on, the aging
sweeper issued a sweep in most free cycles, so at least one of five banks had
an operation in flight in every cycle and the condition "every bank idle" was
never met. Four banks had passed by chance of alignment. Fix: aging pauses
while a flag store is in progress. The flag store's own sweep evicts every
dirty line, so nothing ages in that time. Runs ``mixed`` with seeds 1, 2, 3
and 7 then passed.

The latency tests found that an idle flush under sparse traffic never
reached the upper sets. Each idle period restarted the flush at set 0, so
with one flit every 20 cycles only 80 of 768 dirty lines were evicted in
30,000 cycles, and 400 of 768 with one flit every 100 cycles. Fix: a flush
that is already running finishes its pass. All 768 lines then left within
783 cycles at either spacing, as without traffic.

============================= ============ ============
Case                          Before       After
============================= ============ ============
mixed, seed 2, five banks     hang         pass
idle flush, flit every 20     80 of 768    768 of 768
idle flush, flit every 100    400 of 768   768 of 768
============================= ============ ============

The probe of the idle flush was a scratch testbench and is not yet a
committed test.
