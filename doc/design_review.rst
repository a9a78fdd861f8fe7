Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading the plan alone. Further cases came from the models and the
tests. The plan of the exception-status ECO (release 1.2) was reviewed from
the requirements, the change request and the plan alone, and its findings are
DR-23 to DR-39. The plan of the 1 GHz speed grade (release 1.3) was reviewed
in the same way, and its findings are DR-40 to DR-53. The plan of the
four-bank derivative (release 1.4) was reviewed from the requirements, the
change request and the plan alone, and its findings are DR-54 to DR-62. DR-63
came from the derivative's testbench. The plan of the idle flush fix (release
1.5) was reviewed from the requirements, the change request and the plan
alone, and its findings are DR-64 to DR-82. DR-83 to DR-85 came from the
testbench of the fix. DR-86 to DR-88 came from cases of sums left pending
and from the clock tree check's coverage of the specification's slew limit.
DR-89 came from a case of flag store latency after the pending-sums patch. Each row gives the failing case, its severity, the fix now in the
specification and the RTL, and the test or run that covers it.

.. csv-table::
   :header: "Case", "Severity", "Failing case", "Fix", "Cover"
   :widths: 6, 8, 30, 30, 26

   "DR-1", "high", "A sweep clears a line while later add-stores carry forwarded copies of it, so a sum leaves twice or is lost", "A sweep is a bank operation under the issue and forwarding rules and leaves an empty line in WB", "bank pipeline model (data check); bench run test=window"
   "DR-2", "high", "Sweeps push a lone add-store past its eight-cycle write", "Only a flag store holds ingress, add-stores win the port, sweeps write no SRAM and do not delay a lone add-store", "latency test at 3, 4 and 5 banks with idle-flush and aging sweeps: 7th edge with 4 banks, 8th with 3 and 5"
   "DR-3", "high", "A reset of one instance clears the through bus and breaks it for the tiles further east", "The through-bus registers have no reset", "bench run test=reset compares every through-bus cycle; pair bench run test=resets (each instance reset alone in mid-traffic, the bus checked in every cycle), which catches a bus cleared in reset (fault through_reset)"
   "DR-4", "high", "Hold on the shared edge of two instances at FF is hidden by each instance's own run", "Minimum delay of zero on both through-bus ports, so each instance holds its own half", "flat pair timing at SS, TT and FF (make pair-flat-timing): shared-edge hold +53.7 ps at FF on rau_eco2; views check of the 272 shared-edge paths"
   "DR-5", "medium", "Egress credits returned just after reset are lost in the reset tree", "Link ends reset from the pin register, eg_credit captured without reset", "bench run test=reset; link model (fault: counter on the tree, liveness violated)"
   "DR-6", "medium", "The age epoch wraps before a busy bank's sweeper comes round", "Read-only sweeps, a pass within 16,384 cycles, smallest window 2,048 (4,096 with 3 banks)", "bench run test=window; bank unit test (pass of 15,441 to 15,500 cycles under a blocking stream)"
   "DR-7", "medium", "The bank columns do not fit the width, and five banks do not fit at all", "Side-by-side columns for 3 and 4 banks, tag SRAM under data SRAM for 5", "floorplan check in CI; placement of 4 and 5 banks (run record Bank count)"
   "DR-8", "medium", "Hold at the SRAM inputs at FF", "SRAM clock pins about 40 ps ahead of the registers, room for delay cells in the channels", "clock tree check: SRAM clock pins 35.2 ps ahead at SS, 15.9 ps at FF; sign-off hold at FF"
   "DR-9", "none", "Output budgets thought to include the clock insertion delay", "Not a fault: budgets count from the mean clock arrival", "early sign-off sdc check"
   "DR-10", "high", "After an idle flush has emptied every set, a flag store finds nothing to sweep and overtakes lines still waiting in the eviction buffers", "The flag store is released only when every queue, pipeline, sweep and eviction buffer is empty and no dirty line remains", "link model (fault gives a counterexample); bench run test=flags with egress credits withheld; top unit test (fault caught)"
   "DR-11", "high", "The eviction-room rule ignores the issuing operation, so a conflict miss with a full buffer loses a line", "Issue only while free entries exceed the issued operations that may still evict", "bank pipeline model (fault overflows the buffer); bank unit test with egress held (fault caught)"
   "DR-12", "medium", "A stream to one address blocks the aging sweeper at its set, so other lines of the bank are never aged", "An add-store that hits a line two or more epochs old evicts it, and the sweeper skips a set blocked by the previous cycle's operation", "bank pipeline model (fault gives a counterexample); bank unit test (fault caught)"
   "DR-13", "medium", "Sweeps keep every eviction entry busy, so a lone add-store misses its eight cycles", "A sweep leaves one entry free for add-stores", "bank pipeline model (fault gives a counterexample); latency test with sweeps active"
   "DR-14", "medium", "An idle flush restarted at set 0 in every idle period, so under sparse traffic the upper sets were never flushed", "A running flush finishes its pass", "bench run test=idle (one flit every 20 and every 100 cycles), seen to fail on a copy without the fix"
   "DR-15", "medium", "With aging on, some bank always had a sweep in flight, so a flag store waiting for every bank to be idle was never released", "Aging pauses while a flag store is in progress", "bench run test=mixed, seed 2, with five banks"
   "DR-16", "medium", "An aging sweeper that skips a set blocked by the write port or the eviction room can leave an old line for a further pass", "The sweeper skips only a set held by the previous cycle's operation and waits on port and room", "bank pipeline model; bench run test=models replays the counterexample, and run test=window catches a sweeper that skips (mutant)"
   "DR-17", "high", "In the array the thru_e driver of one instance drives the neighbour's input wire and hold buffers (up to 21 fF), which its own constraints (3 fF) never saw, and 14 shared-edge pins broke the slew limit", "Each thru_w pin meets one buffer beside it, its net held from repair so that hold delay sits behind it", "target check of the thru_w pin load in every timing model (at most 3 fF); flat pair timing fails on any slew, capacitance or fanout violation"
   "DR-18", "medium", "A macro width of 215.622 um is off the M5 and M7 track pitch, so an abutted neighbour's pins sit 6 nm off track", "Outline fixed at 216.000 x 153.900 um, 25 steps of 8.64 um", "floorplan and target checks hold the outline and fail on the old width; the pair routes on one set of tracks"
   "DR-19", "medium", "Scan hops between flops of different leaf clusters see up to 150 ps of unshared clock path at FF, and hold repair put a delay cell on most of them (8,956 hold buffers)", "Chains linked again after the clock tree so that consecutive flops share a clock driver", "scan shift simulation of all 16 chains and the floorplan check on the final netlist; run record Closure"
   "DR-20", "medium", "The top rows of the bank channels hang 9 um above the last M8 strap pair on thin M5 straps, and repair inverters there took the static drop over its limit", "M5 straps every 2.7 um in place of 5.4 um", "sign-off ir check; run record Closure"
   "DR-21", "medium", "Timing models leave the macro's own derates out of the check arcs, which no derate of the top reaches, so a top reads the shared edge optimistic", "Check arcs carry the macro's derates, clock-to-output arcs none, the top applies its design-wide derates only", "views check of every port arc and every shared-edge path against flat timing, which rejects a model written without derates"
   "DR-22", "medium", "Every register of the pair lies inside a macro, so port budgets that count from the pair's clock pin leave out about 250 ps of insertion delay", "Ports timed against a virtual clock whose latency is the mean register arrival of both instances, timed flat, and the pair's constraints stop any session that reads the views or the flat netlist without that latency", "sign-off slack of the pair at every corner; an early sign-off of the pair without the latency file stops in every timing check (run record Release 1.1)"
   "DR-23", "high", "Repair after fill and extraction leaves a resized or added cell unrouted or on stale wires, and the views are written from that", "Timing is read from the extraction of the routed ECO before views are written; no path missed, so no repair stage was needed; a miss would need one ahead of the route", "ECO steps in the block specification; sign-off of rau_eco (drc, lvs, slack) on the final layout"
   "DR-24", "none", "A read held in decode behind a pending reply would clear register 5 in every cycle, and a second read would clear bits the first had not sent", "Not a fault of the RTL: a status read is decoded only when no reply is pending, and the clear is tied to that one decode cycle. The manual now says so", "bench run test=exceptions with egress credits withheld"
   "DR-25", "high", "A bank's exception register on a gated clock stops with its last operation, so the flag is reported forever or lost", "The bank and configuration registers run on the ungated clock and are cleared by reset; the ECO clocks them from the ungated tree", "bench run test=exceptions (exception as a bank's last operation, then two reads); clock tree check on the ECO layout"
   "DR-26", "medium", "The overflow term at exponent 253 can never be true: the largest such value doubled is exactly the largest finite value, so its mutants cannot be caught", "Term removed; overflow only from exponent 254 with a carry or a rounding carry", "make eco-overflow-proof (every operand pair) and its negative run at exponent 253; bench run test=exceptions at the boundary"
   "DR-27", "medium", "The frozen placement keeps every start cell, while the ECO removes old-cone gates and legalizes after repair with a goal of no moved cell", "The frozen table excepts the six removed gates with a reason (the check does not count fill); unchanged cells stay locked through legalization, and no repair was needed", "sign-off frozen and goals of rau_eco"
   "DR-28", "medium", "The new load on 34 stage-register bits slows the A2 critical path, which a repair of the new paths alone leaves missing", "Timing is read on every path after the edit, and repair runs where any path misses", "sign-off slack of rau_eco at SS and FF; run record ECO exceptions"
   "DR-29", "medium", "A structural comparison of resynthesized cones marks rebuffered registers as changed and copies their cones unplaced, and copied names may collide", "Comparison ignores buffers and inverter pairs, copies get an ECO prefix, and the list of registers taken is printed and bounded by the goals", "ECO netlist step report; goals cells_added and cells_removed"
   "DR-30", "medium", "Chain and clock leaf are chosen before the new cells are placed, and the chain list is not written again", "Scan linking and clock connection come after placement, by query, and the chain list is written from the database", "scan shift simulation of every chain on the ECO layout; floorplan check on the final layout"
   "DR-31", "medium", "The size figures assume five banks without saying so", "The specification names the released five-bank macro; the goals follow from it", "goals of rau_eco"
   "DR-32", "low", "With equal exponents not ordered by mantissa the raw sum could be negative and flag a false overflow", "Not a fault: the operands are ordered by magnitude, and the stage register holds a magnitude; stated in the specification", "make eco-overflow-proof"
   "DR-33", "low", "The reset of the bank exception registers is not stated, so a flag from before a short reset could survive it", "Every new register is cleared by its unit's reset; stated in the specification and the manual", "bench run test=exceptions (exception just before a reset)"
   "DR-34", "low", "'A read decoded in that cycle or later returns it' and 'exactly one reply' admit two readings", "The manual names the first read of register 5 decoded after the exception is held", "bench run test=exceptions (gap sweep over the boundary)"
   "DR-35", "low", "The read boundary of cycle 6 or 7 rests on an unstated decode cycle", "The manual gives the decode cycle of a status read and derives the boundary from the write cycle", "bench run test=exceptions (read gap swept over the boundary in every bank) at 5 banks; make eco-banks at 3 and 4"
   "DR-36", "none", "Status reads held behind a flag store looked like a new ingress rule", "Not a fault: existing behaviour, cited from the manual's section on flag stores", "bench run test=flags"
   "DR-37", "low", "'At least 56 cycles after the last skip' lets a count restarted at 1 pass", "The manual states that a skip clears the count to zero, as a visit does", "bench run test=window ends with backlog_skip (next forced visit 57 to 62 cycles after the hit; 47 on a copy without the restart) and, from commit 062a527, a walk over the sets of every bank that must take as many add-stores with aging on as off (512 of 1,024 cycles; 493 to 496 with the skip undone in one bank); make eco-banks at 3 and 4"
   "DR-38", "low", "The plan named the resynthesized netlist as the reference of the RTL check", "The patched RTL is the design and the resynthesized netlist files.synth", "sign-off equiv and rtl of rau_eco"
   "DR-39", "low", "The status-register section of the manual let a second status read be decoded while a reply waits, against the new section, which says it is not decoded and clears nothing", "Status-register section reworded: such a read is not decoded and stops ingress", "bench run test=exceptions (a read held behind a pending reply returns an exception that became due meanwhile)"
   "DR-40", "medium", "The stage budget took the 17 ps setup of falling data and ignored the clock tree; rising data needs 25 to 30 ps, and the worst path of the 850 MHz layout lost 44 ps to the tree, which leaves about 770 ps of logic, not 820", "Budget restated with rising setup and the tree's cost; the RD stage has about 700 ps", "sign-off slack of rau_1ghz: +21.7 ps at SS, the A1 loop the worst path (make grade-study)"
   "DR-41", "medium", "Clock-gate enables have no budget: the ICG's 52 ps setup and its early clock leave 700 to 750 ps from a register and 415 to 475 ps from ig_valid", "Enable budgets stated, and the queue-entry enables named as part of the dispatch cone", "sign-off slack of rau_1ghz at SS, TT and FF, the clock-gate checks included"
   "DR-42", "medium", "The SRAM inputs have neither a setup budget nor a hold plan at FF, where the clock lead shrinks to about 16 ps and a register over a short wire misses the 55 ps hold; the delay cells cost setup on address paths that already failed", "Both stated; hold delay cells as in the release, and the address and enable paths read after hold repair", "sign-off slack of rau_1ghz (hold +7.2 ps at FF); make grade-checks: SRAM clock pins 33.2 ps ahead at SS, 14.1 ps at FF"
   "DR-43", "medium", "The skew aim of 70 ps was said to be what the release reached, which was 73.6 ps", "The grade expects about 74 ps with the release's tree, against the 80 ps limit", "make grade-checks: skew 63.3 ps at SS, 46.2 at TT, 38.7 at FF; sign-off clocks"
   "DR-44", "medium", "The inside budgets of the port table mixed conventions (545, 495, 445 ps, against 463 + 463 in the text)", "Inside budgets 565, 514 and 463 ps, with the logic after setup or clock-to-output beside them", "early sign-off of the grade's constraints in CI; sign-off slack"
   "DR-45", "medium", "The shared edge's 39 ps covers an east clock that arrives earlier only; a later east clock is bounded by the two halves' hold slack", "Offset window stated for both signs and read from flat pair timing", "make grade-checks (flat pair timing): +521.8 ps setup at SS, +55.2 ps hold at FF; integration notes, section 1 GHz speed grade"
   "DR-46", "medium", "The static drop with SRAM power scaled to 1 GHz is not derived, so the kept grid is not shown to hold", "Release drop of 0.82% scaled by 1.18 to about 0.97%, under 1.5%, so the grid is kept", "sign-off ir of rau_1ghz with the locked SRAM power: 0.82%"
   "DR-47", "medium", "SLVT fillers are added without a reason and would count against the 28% if fillers were cells", "Reason given (the filler placer needs them beside SLVT cells), share counted without fillers and also given with them", "make grade-checks (target check): 8.27% without fillers and taps, 3.46% with them; run record Speed grade"
   "DR-48", "low", "Nothing in the plan keeps SLVT out of hold cells, clock buffers and flip-flops", "Cell lists named: no SLVT flip-flop library in synthesis, scan flip-flops and clock gates barred from repair, named LVT cells for the tree, hold and ports", "count of SLVT cells by kind in the run record Speed grade: none among flip-flops, clock gates, clock buffers, hold cells and port buffers"
   "DR-49", "low", "93 failing endpoints of the 850 MHz layout at 1,000 ps are in no group", "Row added for the remaining groups", "make grade-study"
   "DR-50", "low", "Two worst paths are named for the 850 MHz layout at 1,000 ps: the A1 loop, 1,053 ps of arrival at placement, and the dispatch cone, 1,035.7 ps routed", "The specification gives both and places the A1 loop 0.8 ps behind", "make grade-study"
   "DR-51", "low", "The grade's starting utilization is not stated", "About 54%, as the cell count is the release's; the target check holds it", "make grade-checks (target check): 53.83%"
   "DR-52", "low", "The plan leaves out the four-state simulation, clock slew, power at 1 GHz, hold at TT, multicycle paths, the placement gate and the pair's configuration", "Each stated in the grade's section", "sign-off of rau_1ghz and rau_pair_1ghz"
   "DR-53", "low", "A make target for the study of the 850 MHz layout could read as a comparison study", "Kept: it gives the plan's figures and the run record's worst paths before the grade, from one command", "run record Speed grade"
   "DR-54", "high", "With the release's tree settings the SRAM clock pins, the earliest sinks, lead the mean register arrival by about 45 ps, which with the release's 38.6 ps spread of late registers gives 83.6 ps of skew at SS, over 80 ps", "The plan states insertion, skew and slew limits at every corner, and a tree is taken on only when the clock tree check measures them within their limits", "make deriv-checks, clock tree check: SS 260.9 / 67.7 ps, TT 188.4 / 44.7 ps, FF 148.7 / 32.4 ps insertion and skew, SRAM clock pins 35.8 ps ahead at SS"
   "DR-55", "medium", "The drop estimate of about 0.9% scales the release's figure by SRAM power per area, but the hot spot at the top of the channels is fed by cell power, and the narrower channels hold the same stages denser: 1.57% to 1.74% by the same scaling", "The plan takes the drop from sign-off at the workload's power and reads the top of the channels first", "sign-off ir of rau_4bank: 1.05% (7.4 mV) on VDD and 0.53% on VSS on the first outline"
   "DR-56", "low", "The plan claims hold repair to 12 ps in global route, yet gives -1.4 ps at FF after it, on the write data of a data SRAM", "The figure was read after the repair rounds, which did not reach it at the first outline; at the chosen outline global route leaves +11.0 ps, and the repair stage after routing pads what is left", "repair stage on the routed database: FF +5.8 ps before, +8.2 ps after, setup at SS unchanged at +42.9 ps"
   "DR-57", "low", "The plan leaves out clock slew and the workload power of both levels", "Both stated in the plan", "sign-off clocks and power checks of rau_4bank and rau_pair_4bank"
   "DR-58", "low", "A hierarchical hand-off netlist would define four-bank modules under the names of the five-bank ones in a shared library", "The hand-off netlist is flat, one module rau_4bank", "build/rau_4bank/views/rau_4bank.v holds one module"
   "DR-59", "none", "55.30% starting utilization against 54%, taken as the nearest the width grid allows", "The project's floorplan check holds 54% within one point, and failed the first outline; 499 rows meet both tolerances", "floorplan check in CI (make deriv-phys-check): 54.85%, ratio 1.389"
   "DR-60", "none", "190.080 um is 17.6 M9 pitches, so the M9 mesh does not repeat across abutted instances", "Not a fault: instances join on M8 at identical heights", "sign-off grid check of rau_pair_4bank"
   "DR-61", "none", "Through-bus pins alternating every 0.288 um might fall off the M6 track", "Not a fault: the pin placement puts each pin on its layer's track", "sign-off routing and LVS of rau_4bank; pair layout with 0 route violations"
   "DR-62", "none", "Shared edge of two instances at 1,176 ps: 551 + 551 ps of 1,141 ps leaves 39 ps", "Not a fault: each half carries its own derate, and flat timing confirms it", "make deriv-checks, flat pair timing: +731.9 ps setup at SS, +53.3 ps hold at FF on the shared edge"
   "DR-63", "high", "An idle flush that falls due while the previous flush pass still runs is dropped, so lines first updated in sets behind that pass stay pending until aging: 40 lines still pending 1,524 cycles into the idle period, where the interface manual bounds them at C + 256 + N + 64 = 384 cycles", "Release 1.5: a start that meets a running pass extends it around the sets to the set before the one its pointer holds after that cycle, and a flag store's sweep takes no idle start (specification, section Idle flush ECO); delivered as ECOs on releases 1.2 and 1.3 (rau_eco2, rau_1ghz_eco) and in the derivative laid out again (rau_4bank). Release 1.4 kept it unchanged", "derivative bench runs test=window, seeds 4 and 10, now passing; bench program idle_restart in the idle run of every level; make test-idle-flush at five and four banks, with its negative run on the release 1.2 function and 11 planted faults (make test-idle-flush-mutants); bank pipeline model runs bank_later_flush_starts and bank_flush_start_dropped"
   "DR-64", "high", "The look-ahead dirty bit of the next set is read before a write lands in it, so an extended pass could pass over a line written while it waited", "The look-ahead bit is loaded at each advance from the dirty bits after that cycle's write and reloaded in every cycle in which the pointer holds, so it lags by one cycle only. A set skipped as clean in the cycle of a later start is visited again (end register loaded with the pointer when it advances in that cycle). A write from a flit before the idle period lands before the start for idle counts of 32 or more (DR-71)", "bank pipeline model: run bank_flush_last_ignores_advance (end from the pointer alone) gives the counterexample, bank_later_flush_starts passes; bench runs of the bound with the start while the pass waits for room"
   "DR-65", "high", "A start in the cycle in which the pass ends could still be dropped", "A pass ends only when it advances from its end set with no start in that cycle; a start from rest needs no pass running, so every start either begins or extends a pass", "bank pipeline model (later starts in every cycle of a pass); mutant runs of make test-idle-flush-mutants"
   "DR-66", "high", "Every later idle start moves the end of a pass, so a flag store that waits for banks at rest could be held without limit", "A flag store holds ingress, so after it at most one idle period falls due. The sequencer passes no idle start on while a flag store's sweep runs, since that sweep already visits every line dirty before the idle period. An idle start while the flag store waits for a running pass extends that pass once, by at most one pass", "bench runs of the flag tests (test=flags with credits withheld); interface manual, section Idle flush"
   "DR-67", "medium", "An extended pass ends away from set 255, and a later start from rest might begin where it ended", "Not a fault: a start from rest loads the pointer with 0 and the end with 255, and no other logic reads set 255 as the end", "equivalence of the routed netlists with the fixed RTL; bench runs of the bound, several passes in each"
   "DR-68", "high", "Flits that follow the idle period take the bank's port before its sweeps, so a dirty set can wait, and the bound does not hold whatever flits follow", "Not changed in the RTL: add-stores win the port so that a lone add-store keeps its latency with sweeps active (DR-2). A dirty set waits for a free issue cycle, at most 60 cycles while its bank is kept busy in every cycle. The interface manual now states that the bound holds while the following flits leave each bank a free issue cycle for each of its dirty sets", "interface manual, section Idle flush; not tested with a bank kept busy in every cycle"
   "DR-69", "medium", "The wait for eviction room assumes room frees only as egress sends lines and is granted to the waiting sweep", "Not a fault: each bank has its own four-entry eviction buffer, of which a sweep leaves one entry for a lone add-store, and egress takes one line a cycle from the banks; the bound assumes egress credits returned promptly, as the manual states", "bench runs of the bound with credits held back while the pass waits for room"
   "DR-70", "medium", "Aging sweeps are not addressed", "Not a fault: the aging sweeper has its own pointer; a flush sweep takes precedence at issue, and aging evictions count in N", "bench runs of the bound with the window on (test=window)"
   "DR-71", "medium", "With a small idle count a write from a flit before the idle period can land behind the pointer after the start", "The idle count runs only in quiet cycles, after every add-store of the earlier flits has been written, so the bound holds at every count from 1 (DR-83)", "bench program idle_restart, moment close; bench program pending_sums, case queue at idle counts 1 to 16"
   "DR-72", "low", "The bound's figures are loose: the start delay, a set visited twice, the 64 cycles", "The specification gives the start delay (the banks see the start two cycles after the idle count is reached), the sets visited for each moment and what the 64 cycles hold", "specification, section Idle flush ECO"
   "DR-73", "none", "Several later idle periods in one pass", "Not a fault: each later start moves the end to 256 visits after it and never earlier. Restarting the pass at set 0 on every start was rejected, since starts more often than a pass would keep the pointer in the lower sets", "bank pipeline model; bench runs of the bound with several later periods in one pass"
   "DR-74", "low", "One start pulse meets banks in different states, and the planned tests name one running pass", "The rule is per bank and does not depend on the bank count; the tests check every line of every bank", "bench runs of the bound at five and four banks"
   "DR-75", "low", "Reset is covered only by the end register's reset value", "The end register is reset to 255 with the pass; the four-state simulation runs on the fixed RTL", "make deriv-fourstate and the sign-off's gate-level runs from random starts"
   "DR-76", "medium", "Directed moments only; off-by-one faults of the new logic would survive a check of the final values", "The bound's runs time every line against the bound, and planted faults of the new logic must fail them", "make test-idle-flush-mutants; the sign-off's mutant check on the bench with the new runs"
   "DR-77", "low", "The reference model must follow the sweeper to the cycle if egress is compared bit for bit", "Not a fault: the Python reference model has no timing and sends lines only on a conflict miss or a flag store; the testbench compares the sums that reach home memory, which do not depend on how partial sums are grouped", "models description, section on the reference model"
   "DR-78", "medium", "The end compare and the end register's next state add logic after the late advance term", "The advance term is a 2:1 select into the end register, as into the pointer; the end compare replaces a compare with a constant on a path that already held it", "ECO timing reports of the patched ends before and after (run record Idle flush ECO)"
   "DR-79", "medium", "Hold and the clock tree after the ECO are not planned", "New flip-flops take the leaf of the nearest chained flip-flop on the ungated tree; the speed grade's hold repair stage runs on each routed database and pads every end under 8 ps at SS, TT and FF", "clock tree check and sign-off hold at SS, TT and FF of each level; views within 10 ps of flat timing"
   "DR-80", "medium", "Scan stitching of the new flip-flops on the routed databases", "Each new flip-flop joins the chain of its nearest chained flip-flop, as in release 1.2's ECO; the chain lengths are in the integration notes", "scan shift simulation of every chain on each ECO netlist, with its negative run"
   "DR-81", "low", "How the ECO netlist is made decides whether the routed netlist equals the RTL", "Cones of the registers whose next state changed are copied from the netlist of the fixed RTL, synthesized with the grade's own settings; register names match", "equivalence of each routed netlist with the RTL of all patches, and the sign-off's RTL check"
   "DR-82", "low", "The documents do not yet state the rule, the start delay, the pass lengths or the effect on flag stores", "The specification (section Idle flush ECO), the interface manual (section Idle flush) and the integration notes describe them", "the documents of this release"
   "DR-83", "medium", "The idle period is timed from the last flit, so add-stores still in a bank queue or pipeline when the pass passes their sets (behind same-address add-stores at counts up to 16, or waiting for eviction room while egress credits are withheld) are written behind it, and their lines wait for aging, a flag store or a further flit", "The idle count runs only in quiet cycles: no flit arriving or waiting in the ingress buffer or the divide stage, no flag store in progress, and every bank's queue and pipeline free of add-stores; the bound counts from the first quiet cycle", "bench program pending_sums, cases queue and credits, at five, four and three banks (make test-pending-sums); each fails on the release 1.5 function (make test-pending-sums-negative)"
   "DR-84", "medium", "Add-stores held behind a flag store are written after it leaves; if the idle period fell due during the flag store's sweep, no later idle flush comes without a further flit, and their lines wait for aging or a flag store", "A flag store in progress keeps the block from being quiet, so the idle count starts after the flag store has left and its held add-stores are written", "bench program pending_sums, case flag, at idle counts 61 and 259 to 263, at five, four and three banks; fails on the release 1.5 function"
   "DR-85", "low", "With an idle count of 1, a flag store into an idle block leaves after 521 cycles, not 265, because the idle pass starts before the flag store's sweep", "The flag store's own flit makes its cycles not quiet, so no idle pass starts before its sweep, and it leaves in cycle 265 at every idle count", "bench program idle_restart, moment flag (count 16)"
   "DR-86", "high", "A window written again within its period restarts the epoch period, so software that writes its configuration more often than once a window switches aging off, and sums stay pending past 2 W + 16,384 + 64 cycles", "A window write keeps the running period unless the new window is shorter than what remains, the window was 0 or the new value is 0; the compare reads the written register a cycle after the write", "bench program pending_sums, case rewrite (the window written again every 1,024 cycles), at five, four and three banks; fails on the release 1.5 function"
   "DR-87", "medium", "An idle period that falls due during a flag store's sweep starts nothing and sets the fired flag, so no later idle period comes without a further flit", "No idle period falls due while a flag store is in progress (DR-84), and the sequencer's guard on the flag sweep is removed", "bench program pending_sums, case flag; idle-flush mutant flag_extended (the count running during a flag store), caught by idle_restart"
   "DR-88", "medium", "The clock tree check reads insertion and skew only, and the sign-off reads clock slew at TT alone, so the specification's 60 ps clock slew limit at SS and FF is not checked", "The clock tree check reads the slew at every pin of the clock network at SS, TT and FF in both modes and fails over the limit; make signoff runs it on each delivered macro's final layout", "make clock-tree-check and its negative run on each delivered macro"
   "DR-89", "medium", "Once a flag store has left, the quiet cycles after it let the idle period fall due and start a pass over the block that the flag store has just swept clean; a second flag store that meets that pass waits for it and leaves up to 518 cycles after its flit, not 265 (the same after any flit that leaves no line dirty)", "An idle period starts a pass only while a bank holds a dirty line; a quiet block gains none, so an idle period over a clean block starts no pass", "bench program flag_idle at five, four and three banks (make test-clean-idle), which fails on the release 1.6 function (make test-clean-idle-negative); five planted faults of the mend (make test-clean-idle-mutants); the sign-off benches' flags run with +flag_idle"
