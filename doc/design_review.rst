Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Every finding below was shown with a concrete
failing case. The fix is in the specification, and the last column names the
test or run that covers it. Runs marked as planned do not exist yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a cold cache, two consecutive tests of one line L reach B3 and B2
       together. The second misses against the slot table that B2 read, so
       L is fetched into two ways and one update is lost at write-back.
     - serious
     - B3 classifies against the live state, with the previous cycle's
       allocation, victim and tag install bypassed into it.
     - ``hzm_tb +test=miss``, Murphi pipeline model
   * - R2
     - A slot retires after its last replay while a new test of its line,
       matched in B2, enters B3. The test parks on a dead slot and the
       reorder buffer waits forever.
     - serious
     - The same live classification. A test whose slot retired in the
       previous cycle is a hit.
     - ``hzm_tb +test=miss``, Murphi pipeline model
   * - R3
     - A miss in B3 chooses way 2 (line V) as victim while a test of V,
       which read the old tag in B2, hits way 2 in the next cycle. V's update
       lands in the new line's way and can be missed by V's read-out.
     - serious
     - The victim's invalidation is bypassed into B3. A way with an active
       slot, a fill in flight or an update in B4 to B6 is never a victim, and
       a victim's data beats wait for updates in flight.
     - ``hzm_tb +test=victim``, Murphi pipeline model
   * - R4
     - A dirty victim V waits for its way's read port, and a later miss of V
       reaches AXI first. The read returns the stale V from L2.
     - serious
     - The line bus is in order, with the victim's address beat first. The
       top holds an AR that matches a pending write-back until its B
       response.
     - ``hzm_tb +test=victim`` with the L2 read-after-write check, Murphi
       message model
   * - R5
     - At one miss in eight tests, a tag-write cycle per allocation and
       single-port staging SRAMs cap the unit below the named peak workload,
       so the power run and the IR sign-off see less than that load.
     - serious
     - The tag write takes a replay's slot, and the staging SRAMs are only
       an overflow. The peak run prints its accepted rate, and the IR figure
       is scaled by four over that rate on the non-macro power.
     - ``hzm_tb +test=workload`` and ``+test=hit``, sign-off power and IR
       (the partition's run), ``check/targets.sh`` scales its drop (2.47%
       to 2.56% for the partition)
   * - R6
     - Writing one 64-bit beat into a staging SRAM without a write mask
       overwrites the rest of the line.
     - minor
     - A 256-bit fill register and assembly register per bank in the top,
       about 2,000 flops in its budget.
     - first synthesis of ``hzm_top``, ``hzm_tb +test=backpressure``
   * - R7
     - With 8 um channels the south channel at bank1 needs about 300 signals
       against about 370 usable tracks, and nothing can route over a bank.
     - serious
     - Closed. Channels of 10 um, a shared group bus, 64-bit line and fill
       buses per bank, soft blockages that keep the top's logic out of the
       channels, every partition output straight into its clamp beside its
       pin, and the top routed after its clock tree. The global route of the
       build of commit e036e4d uses 20.0% to 52.5% of every channel's M2, M4
       and M6 tracks, with no overflow (see `Channel use`_).
     - global route of ``hzm_top`` with its channel track report
       (``runs/top_second_pass.rst``)
   * - R8
     - About 1.2 W/mm\ :sup:`2` of SRAM power over a bank, fed from three
       bumps at one point each, needs about 2.25% at the top against a share
       of 1.6%.
     - serious
     - Closed. The split is 2.0% top and 0.4% partition, fed at the M9
       strap segments under each pad. The partition's first routed run
       dropped 2.47% at its east tag SRAM, whose supply reached the M7 pins
       only over 0.12 um M5 straps (``runs/bank_route.rst``); its grid was
       rebuilt. In the builds of ``runs/closure_third_pass.rst`` the
       partition drops 0.308% in sign-off and 0.318% at the named workload,
       and the top 1.409% in sign-off and 1.592% at the named workload.
     - sign-off IR of ``hzm_bank`` and ``hzm_top`` and ``check/targets.sh``
       ``ir_scaled`` (``runs/closure_third_pass.rst``)
   * - R9
     - A 284 um M8 strap feeding 1 to 2 mA of channel logic drops 1.0% to 2.1%
       of VDD on its own.
     - serious
     - VDD also runs on M8 straps over the banks, interleaved with VDD_HZ and
       VSS.
     - sign-off IR of VDD at the top (planned), VDD drop map in the hand-off
       (planned)
   * - R10
     - ``rst_n`` falls while the L2 still owes a W beat for an accepted AW,
       and the next write is paired with the old address. A request accepted
       in the two reset cycles is lost.
     - serious
     - ``rst_n`` is the AXI reset at both ends, and every reset is asserted at
       once at its ports and released synchronously.
     - ``hzm_tb +test=resets``
   * - R11
     - Any reset value of the supply request and clamp control either clamps
       live banks or unclamps unpowered ones.
     - serious
     - The sequencer resets to its off values. The core answers held tests
       ambiguous, drops their fills and reuses no read ID until it returns.
     - ``hzm_tb +test=resets``, power-sequence simulation on the final
       netlist with ``pm_rst_n`` in mid-traffic (``check/power_sim.sh``, run
       on the placed netlists, not yet on the final ones)
   * - R12
     - Holding the bank clock gates off in ``bank_off`` leaves the partition
       clock pins unclocked, so the mode's timing checks are not clean.
     - serious
     - ``bank_off`` is set by case analysis on the clamp control alone, and
       the clock gates stay free.
     - sign-off timing of ``hzm_top`` in ``bank_off`` (planned)
   * - R13
     - The cell limits of 48,000 and 30,000 let synthesis grow to 72,000 and
       45,000 cells.
     - minor
     - None. Settings alone move the count by half, so the limit is a ceiling
       at twice the estimate. ``MISS_SLOTS`` holds the size and the count is
       reported against 24,000 and 15,000 (see `Cell counts`_).
     - first synthesis and placement of each level
   * - R14
     - With a pitch of 64 regions the set is region X modulo 32 in every row,
       so five lines of one column thrash one set.
     - minor
     - The set is address bits [11:7] XOR [16:12].
     - ``hzm_tb +test=pitch``
   * - R15
     - An error RRESP was installed as data, and an error BRESP counted as a
       completed flush.
     - minor
     - Errors make results ambiguous, a failed fill answers ambiguous, and the
       sticky error flag is returned in the next flush result.
     - ``hzm_tb +test=errors``
   * - R16
     - A partition timing view written with ``scan_en`` at 0 drops the scan
       arcs, so the top's ``shift`` mode times nothing at the boundary.
     - minor
     - The views are written with ``scan_en`` free.
     - sign-off timing of ``hzm_top`` in ``shift``, flat timing in ``shift``
       (planned)

Findings on the specification
-----------------------------

S1 to S5 were found while the port contract was written, and S6 to S12 while
the RTL and the Murphi models were built. S11 is resolved in the bank
pipeline of the specification, and every other case on the Interface page.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tests with updates that arrive while the banks are off are answered
       without a lookup, and a power-management reset loses dirty lines. The
       ranges left in memory are then too tight, and tests after power-up
       accept wrongly.
     - serious
     - Each surface has a stale bit, set when an update is skipped or dirty
       lines are lost. Tests of a stale surface are answered ambiguous. A
       descriptor load clears the bit after software has reinitialized the
       metadata.
     - ``hzm_tb +test=power``
   * - S2
     - The test packet carried no coverage, so no update rule could keep the
       range correct when only part of a tile is covered.
     - serious
     - Header bit 8 marks full coverage of all four tiles. Only then may a
       bound move inward. Otherwise an update can only widen the range.
     - ``hzm_tb +test=update``
   * - S3
     - A flush wrote back dirty lines but kept clean lines cached, so a
       surface that software rewrote after the flush was tested against old
       ranges.
     - serious
     - A flush invalidates every line of the named surfaces, clean ones
       included, before its result is returned.
     - ``hzm_tb +test=flush``
   * - S4
     - After a power-management reset, ``pm_pwr_ack`` was still high from the
       previous handshake, and the banks started while VDD_HZ was switching
       off.
     - serious
     - After ``pm_rst_n`` is released, the sequencer keeps ``pm_pwr_req`` low
       and the clamps closed until the synchronized ``pm_pwr_ack`` is 0, and
       only then powers up.
     - ``hzm_tb +test=resets`` with a regulator slower than the reset
       pulse
   * - S5
     - A power-management reset during a write-back left an incomplete
       assembly register and an AR hold that never cleared.
     - serious
     - At a power-management reset, each write-back that is not fully
       assembled is discarded with its assembly register, beat count and AR
       hold. Assembled write-backs complete.
     - ``hzm_tb +test=resets`` with a write-back in flight
   * - S6
     - With full coverage and an ambiguous stencil outcome, an update
       tightened the range, although pixels that fail the stencil keep their
       depth.
     - serious
     - The inward column of the update rules applies only when the stencil
       outcome is accept.
     - ``hzm_tb +test=update``
   * - S7
     - Closing the clamps straight from ``pm_rst_n`` could tear a bank result
       in a channel register.
     - serious
     - The clamp control is a register on the core clock that follows the
       synchronized request and the synchronized reset, so every bank
       output is cut at one edge of ``clk``.
     - ``hzm_tb +test=resets``
   * - S8
     - A write-back stores the whole line. An agent that rewrites the plane
       mode or stencil summary while the line is cached loses its write.
     - serious
     - The unit owns a surface's lines from its first test until a flush of
       the surface completes. This is a software rule on the Interface page
       and in the integration notes.
     - none, because the rule binds other agents
   * - S9
     - A power-management reset during a write-back on the line bus lost the
       update even when the banks held no line.
     - serious
     - Every surface becomes stale in that case too.
     - Murphi message model, which found it
   * - S10
     - A flush answered while the banks are off could return before a
       write-back left running by a power-management reset, so the
       reinitialized metadata was overwritten.
     - serious
     - Such a flush waits for the B responses of those write-backs.
     - Murphi message model, which found it
   * - S11
     - A test held in B2 during a replay missed the retirement of its slot
       and was parked on a free slot.
     - serious
     - A held test takes every cycle's bypass.
     - Murphi pipeline model, which found it
   * - S12
     - A bank's flush result could reach the top before the address beat of
       the flush's last write-back had left the top's line-bus FIFO.
     - serious
     - A bank reports a flush as finished only when every line-bus credit
       has come back.
     - Murphi message model with its planted fault, ``hzm_tb +test=flush``

The runs ``hzm_tb +test=hit`` and ``hzm_tb +test=latency`` also measure the
throughput and latency figures of the specification. Every run of ``hzm_tb``
passes (hit, latency, update, miss, victim, flush, backpressure, power,
resets, errors, pitch and workload), and both Murphi models pass, as the
Model check page records.

Channel use
-----------

R7 is closed. The global route of the build of commit e036e4d, which the
detailed route followed, uses 20.0% to 52.5% of the channels' M2, M4 and M6
tracks at their busiest cut, against the limit of 60%, with no overflow
(``make groute-top``, ``runs/top_second_pass.rst``). On the 9:1 outline, the
global route of the build of ``runs/closure_third_pass.rst`` uses 24.5% to
49.8% of the channels' M2, M4 and M6 tracks (18.9% to 52.5% of M4 and M6
alone), with no overflow and no congestion marker. The first global route of
the top had measured, at the cut nearest the top region, the following share
(``runs/top_groute.rst``).

=======  =====  =====
Bank     North  South
=======  =====  =====
bank1    91%    118%
bank2    130%   143%
=======  =====  =====

That route overflowed 8,579 times, within about 75 um east and west of the
top region, where the top's logic had spread into the channels and the bank
pins sat in the middle of each bank's edge. Soft blockages over the channels,
the clamps fixed beside the bank pins and a global route after the clock tree
brought the channels to the figures above without moving the fill bus.

Cell counts
-----------

The first synthesis counted 20,765 cells in the partition at ``MISS_SLOTS`` =
8, 24,265 at 12 and 28,076 at 16. ``MISS_SLOTS`` was set to 12
(``runs/bank_sizing.rst``). The top counted 43,858 cells. After the timing
restructure of the bank pipeline the partition synthesizes to 25,767 cells and
places at 25,282, and the top synthesizes to 42,566 and places at 44,602
(``runs/bank_place.rst`` and ``runs/runs.rst``).

The top is about three times the plan's estimate of 15,000 cells. Its
registers alone come to about 11,000 flops, against the 6,900 bits that the
plan counted. The top still stays under the specification's size bar of 1.5
times 30,000 cells.

=====================================  =============
Top register group                     Flops
=====================================  =============
line-bus FIFOs                         2,100
reorder buffer                         1,470
fill and assembly registers            2,040
pipeline                               1,700
channel registers                      970
pending tables                         690
W slice                                512
total, with the smaller groups         about 11,000
=====================================  =============
