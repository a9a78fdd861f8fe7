Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading the plan alone. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. A cover marked *planned* has not run yet.

======= ======== ============================================== ================================================ ==========================================
Case    Severity Failing case                                   Fix                                              Cover
======= ======== ============================================== ================================================ ==========================================
DR-1    high     A sweep clears a line while later add-stores   A sweep is a bank operation under the issue and  bank pipeline model (every term leaves
                 carry forwarded copies of it, so a sum leaves  forwarding rules and leaves an empty line in WB  once); bench run ``test=window``
                 twice or is lost
DR-2    high     Sweeps push a lone add-store past its          Only a flag store holds ingress, add-stores win  latency test at 3, 4 and 5 banks with
                 eight-cycle write                              the port, sweeps write no SRAM and never issue   sweeps active
                                                                beside a push
DR-3    high     A reset of one instance clears the through     The through-bus registers have no reset          bench run ``test=reset`` checks every
                 bus and breaks it for the tiles further east                                                    through-bus cycle
DR-4    high     Hold on the shared edge of two instances at    Minimum delay of zero on both through-bus ports  hold at FF in sign-off; flat timing of
                 FF is hidden by each instance's own run        so each instance holds its own half             ``rau_pair`` (planned)
DR-5    medium   Egress credits returned just after reset are   Link ends reset from the pin register,           bench run ``test=reset``; message model
                 lost in the reset tree                         ``eg_credit`` captured without reset
DR-6    medium   The age epoch wraps before a busy bank's       Read-only sweeps, a pass within 16,384 cycles,   bench run ``test=window``; the longest
                 sweeper comes round                            smallest window 2,048 (4,096 with 3 banks)      pending time in the interface manual
DR-7    medium   The bank columns do not fit the width, and     15 um channels with shared halos, 182.6 um; a    floorplan check in CI; first placement
                 five banks do not fit at all                   separate five-bank floorplan
DR-8    medium   Hold at the SRAM inputs at FF                  SRAM clock pins about 40 ps ahead of the         hold at FF in sign-off (planned); skew
                                                                registers, room for delay cells in the channels  measurement with SRAM pins (planned)
DR-9    none     Output budgets thought to include the clock    Not a fault: budgets count from the mean clock   sign-off timing check
                 insertion delay                                arrival
DR-10   high     A flag store finds no dirty set after an idle  The flag store is released only when every       message model; bench run ``test=flag``
                 flush and overtakes lines still waiting in     queue, pipeline, sweep and eviction buffer is    with egress credits withheld
                 the eviction buffers                           empty and no dirty line remains
DR-11   high     The eviction-room rule ignores the issuing     Issue only while free entries exceed the issued  bank pipeline model; bank unit test
                 operation, so a conflict miss with a full      operations that may still evict                  with a full eviction buffer
                 buffer loses a line
DR-12   medium   A stream to one address blocks the aging       An add-store that hits a line two or more        bank pipeline model; bench run
                 sweeper at its set, so other lines of the      epochs old evicts it; the sweeper skips a        ``test=window``
                 bank are never aged                            blocked set
DR-13   medium   Sweeps keep every eviction entry busy, so a    A sweep leaves one entry free for add-stores     latency test with sweeps active
                 lone add-store misses its eight cycles
======= ======== ============================================== ================================================ ==========================================
