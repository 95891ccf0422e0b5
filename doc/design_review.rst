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
     - ``hzm_tb +test=miss`` (planned), Murphi pipeline model (planned)
   * - R2
     - A slot retires after its last replay while a new test of its line,
       matched in B2, enters B3. The test parks on a dead slot and the
       reorder buffer waits forever.
     - serious
     - The same live classification. A test whose slot retired in the
       previous cycle is a hit.
     - ``hzm_tb +test=miss`` (planned), Murphi pipeline model (planned)
   * - R3
     - A miss in B3 chooses way 2 (line V) as victim while a test of V,
       which read the old tag in B2, hits way 2 in the next cycle. V's update
       lands in the new line's way and can be missed by V's read-out.
     - serious
     - The victim's invalidation is bypassed into B3. A way with an active
       slot, a fill in flight or an update in B4 to B6 is never a victim, and
       a victim's data beats wait for updates in flight.
     - ``hzm_tb +test=victim`` (planned), Murphi pipeline model (planned)
   * - R4
     - A dirty victim V waits for its way's read port, and a later miss of V
       reaches AXI first. The read returns the stale V from L2.
     - serious
     - The line bus is in order, with the victim's address beat first. The
       top holds an AR that matches a pending write-back until its B
       response.
     - ``hzm_tb +test=victim`` with the L2 read-after-write check (planned),
       Murphi message model (planned)
   * - R5
     - At one miss in eight tests, a tag-write cycle per allocation and
       single-port staging SRAMs cap the unit below the named peak workload,
       so the power run and the IR sign-off see less than that load.
     - serious
     - The tag write takes a replay's slot, and the staging SRAMs are only
       an overflow. The peak run prints its accepted rate, and the IR figure
       is scaled by four over that rate on the non-macro power.
     - ``hzm_tb +test=workload`` and ``+test=hit`` (planned), sign-off power
       and IR, IR scaling script (planned)
   * - R6
     - Writing one 64-bit beat into a staging SRAM without a write mask
       overwrites the rest of the line.
     - minor
     - A 256-bit fill register and assembly register per bank in the top,
       about 2,000 flops in its budget.
     - first synthesis of ``hzm_top`` (planned), ``hzm_tb +test=backpressure``
       (planned)
   * - R7
     - With 8 um channels the south channel at bank1 needs about 300 signals
       against about 370 usable tracks, and nothing can route over a bank.
     - serious
     - Channels of 10 um, a shared group bus, and 64-bit line and fill buses
       per bank. The fill bus moves north if a channel exceeds 60% of its
       tracks.
     - global route of ``hzm_top`` with its channel track report (planned)
   * - R8
     - About 1.2 W/mm\ :sup:`2` of SRAM power over a bank, fed from three
       bumps at one point each, needs about 2.25% at the top against a share
       of 1.6%.
     - serious
     - The split is 2.0% top and 0.4% partition, fed at the M9 strap segments
       under each pad.
     - sign-off IR of ``hzm_top`` and ``hzm_bank`` (planned)
   * - R9
     - A 284 um M8 strap feeding 1 to 2 mA of channel logic drops 1.0% to 2.1%
       of VDD on its own.
     - serious
     - VDD also runs on M8 straps over the banks, interleaved with VDD_HZ and
       VSS.
     - sign-off IR of VDD at the top, VDD drop map in the hand-off (planned)
   * - R10
     - ``rst_n`` falls while the L2 still owes a W beat for an accepted AW,
       and the next write is paired with the old address. A request accepted
       in the two reset cycles is lost.
     - serious
     - ``rst_n`` is the AXI reset at both ends, and every reset is asserted at
       once at its ports and released synchronously.
     - ``hzm_tb +test=resets`` (planned)
   * - R11
     - Any reset value of the supply request and clamp control either clamps
       live banks or unclamps unpowered ones.
     - serious
     - The sequencer resets to its off values. The core answers held tests
       ambiguous, drops their fills and reuses no read ID until it returns.
     - ``hzm_tb +test=resets`` (planned), power-sequence simulation with
       ``pm_rst_n`` in mid-traffic (planned)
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
       reported against 24,000 and 15,000.
     - first synthesis of each level (planned)
   * - R14
     - With a pitch of 64 regions the set is region X modulo 32 in every row,
       so five lines of one column thrash one set.
     - minor
     - The set is address bits [11:7] XOR [16:12].
     - ``hzm_tb +test=pitch`` (planned)
   * - R15
     - An error RRESP was installed as data, and an error BRESP counted as a
       completed flush.
     - minor
     - Errors make results ambiguous, a failed fill answers ambiguous, and the
       sticky error flag is returned in the next flush result.
     - ``hzm_tb +test=errors`` (planned)
   * - R16
     - A partition timing view written with ``scan_en`` at 0 drops the scan
       arcs, so the top's ``shift`` mode times nothing at the boundary.
     - minor
     - The views are written with ``scan_en`` free.
     - sign-off timing of ``hzm_top`` in ``shift``, flat timing in ``shift``
       (planned)

Findings on the specification
-----------------------------

These cases were found while the port contract was written. All five are
resolved on the Interface page.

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
     - ``hzm_tb +test=power`` (planned)
   * - S2
     - The test packet carried no coverage, so no update rule could keep the
       range correct when only part of a tile is covered.
     - serious
     - Header bit 8 marks full coverage of all four tiles. Only then may a
       bound move inward. Otherwise an update can only widen the range.
     - ``hzm_tb +test=update`` (planned)
   * - S3
     - A flush wrote back dirty lines but kept clean lines cached, so a
       surface that software rewrote after the flush was tested against old
       ranges.
     - serious
     - A flush invalidates every line of the named surfaces, clean ones
       included, before its result is returned.
     - ``hzm_tb +test=flush`` (planned)
   * - S4
     - After a power-management reset, ``pm_pwr_ack`` was still high from the
       previous handshake, and the banks started while VDD_HZ was switching
       off.
     - serious
     - After ``pm_rst_n`` is released, the sequencer keeps ``pm_pwr_req`` low
       and the clamps closed until the synchronized ``pm_pwr_ack`` is 0, and
       only then powers up.
     - ``hzm_tb +test=resets`` with a regulator slower than the reset pulse
       (planned)
   * - S5
     - A power-management reset during a write-back left an incomplete
       assembly register and an AR hold that never cleared.
     - serious
     - At a power-management reset, each write-back that is not fully
       assembled is discarded with its assembly register, beat count and AR
       hold. Assembled write-backs complete.
     - ``hzm_tb +test=resets`` with a write-back in flight (planned)

The runs ``hzm_tb +test=hit`` and ``hzm_tb +test=latency`` also measure the
throughput and latency figures of the specification.
