Esposende-HZM specification
===========================

Esposende-HZM keeps the hierarchical-Z metadata of one raster engine. It
accepts one group of four 8x8 tile tests per cycle, looks each tile up in one
of four bank partitions, returns accept, reject or ambiguous in request order,
and writes the tightened depth range back to the metadata surface in L2. The
design is built in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C. The four
partitions (``hzm_bank``, instances ``u_bank0`` to ``u_bank3`` from west to
east) sit on the switched supply VDD_HZ. The top (``hzm_top``) with its
channels, clamps and two staging SRAMs sits on the always-on VDD.

What you see at the ports, the packet and result layouts, the test and update
rules, and the outcome of requests that meet are given on the Interface page.

Units
-----

A packet enters through ``hzm_req_in``, is decoded, and a test group is
mapped to one line address and entry that all four tiles share. Tile *i*
goes to bank *i*. Dispatch gives the group a reorder-buffer index and sends
it to all four banks in the same cycle when every bank has a request credit.
The banks return one result per tile, and the reorder buffer releases the
group's result when all four have arrived and every earlier result has left.

.. table:: Top units (about 15,000 cells)

   =================  =========================================================
   Unit               Function
   =================  =========================================================
   ``hzm_req_in``     input register, skid buffer and packet decode
   ``hzm_desc``       four surface descriptors, stale bits and the sticky error
                      flag
   ``hzm_addr``       address unit in two stages, four tiles in parallel
   ``hzm_dispatch``   reorder-buffer allocation, request credits per bank, and
                      the responder that answers tests while the banks are not
                      on
   ``hzm_rob``        64-group reorder buffer, results in request order
   ``hzm_axi_rd``     miss requests of all banks onto AR, R beats into the
                      bank's fill register (or the fill SRAM when that register
                      is busy), fill beats to the banks
   ``hzm_axi_wr``     one assembly register per bank, AW and W directly or
                      through the write-back SRAM when W is busy, B responses,
                      and the hold of an AR behind a pending write-back of the
                      same line
   ``hzm_flush``      flush packets and the drain before power-down
   ``hzm_pm_seq``     power sequencer on ``pm_clk``
   ``hzm_bank_port``  per bank: channel registers, clamp register and clamps,
                      bank clock gate and bank reset
   =================  =========================================================

.. table:: Partition units (about 24,000 cells each)

   ====================  ======================================================
   Unit                  Function
   ====================  ======================================================
   ``hzm_bank_lookup``   tag read, four-way compare, match against in-flight
                         misses
   ``hzm_bank_test``     data read of the hit way, forwarding, depth and
                         stencil test, tightened range, entry write
   ``hzm_miss_tracker``  ``MISS_SLOTS`` in-flight misses, the waiting-test
                         buffer, replay in arrival order
   ``hzm_bank_evict``    pseudo-LRU victim choice, victim read-out and
                         write-back beats, fill beats into the data SRAM, tag
                         write
   ``hzm_bank_flush``    walk of the dirty and valid lines for a flush or a
                         power-down
   ====================  ======================================================

Bank pipeline
-------------

Each bank tests one tile per cycle in six stages. Valid, dirty and
pseudo-LRU bits are registers that any stage can read and write.

=====  ========================================================================
Stage  Work
=====  ========================================================================
B1     input register, fed from the eight-entry input queue
B2     read of the four tag SRAMs, match of the line against the miss slots,
       read of the set state for victim choice
B3     tag compare, classification as hit, miss or in-flight, slot allocation
       and victim choice
B4     read of the hit way's data SRAM only
B5     forwarding mux, depth and stencil test, tightened range
B6     result register and the data SRAM write of the updated entry
=====  ========================================================================

A hit takes B1 to B6 once. A miss allocates a slot and a victim way in B3,
queues its miss request for the line bus, and is parked in the waiting-test
buffer. A test that matches an active slot is parked behind it. When the
slot's four fill beats have been written, its waiting tests replay through
B4 to B6 with their way known, in arrival order, and the slot retires after
its last replay. A replay takes priority over a new test. B1 to B3 then hold
for one cycle. The tag SRAM is free in that cycle, and the tag write of an
allocation is done there. Because a slot always has at least one waiting
test (the one that missed), its tag write is done before its line can be hit
by tag.

The waiting-test buffer holds 2 x ``MISS_SLOTS`` tests. B3 holds its test,
and B1 to B3 stall, when that test needs a slot and none is free, when every
way of its set is held, or when the buffer is full. Tests already in B4 to B6
and replays go on, and fills keep arriving on their own credits. A stall
therefore always clears.

Victim choice does not read the set state in B3, because that loop missed
the clock period by 200 ps at the first placement (``runs/bank_place.rst``).
The valid, dirty, pseudo-LRU and slot-held bits of the sets of the tests in B2
and B3 are read one cycle early and registered. The previous cycle's changes
and the last two retirements and touches are bypassed into them. The line-bus queue is written one cycle after B3, the
victim's write-back first, so a victim's write-back still leaves ahead of
the miss request that displaced it.

Each set has a three-bit pseudo-LRU tree. Every hit in B3, and every miss
when it is given its victim, turns the tree away from that way. The victim
is the way that the tree names unless that way is held, or is valid while a
free way of the set is invalid. The Interface page gives the tree, its reset
value and the victim rules under Replacement, in the form that you can check
at the ports.

Hazards and bypasses
~~~~~~~~~~~~~~~~~~~~

The pipeline reads state in B2 that B3 and B6 change later. The following
bypasses keep every test consistent with the tests before it.

* B3 classifies against the live state, not against what B2 read. The slot
  that B3 allocated or retired in the previous cycle, the way it invalidated
  as a victim and the tag it installed are bypassed into the next test's
  classification. Two consecutive tests of one cold line therefore make one
  miss and one waiting test. A test of a line just chosen as victim misses,
  and a test whose matched slot retired in the previous cycle is a hit.
* A line stays matched to its slot until its last waiting test has
  replayed, so a new test of that line waits behind the older ones.
* B5 compares its entry with the entry in B6 and with the entry written in
  the previous cycle, and takes the youngest match instead of the SRAM data.
  A test of the same entry in the next cycle therefore sees the update.
* A way is never chosen as victim while it has an active slot, a fill in
  flight or an update in B4 to B6. Because the slot-held bits are read a
  cycle early, a way can stay excluded for one more cycle after its slot
  retires.
* A dirty victim's address beat leaves on the line bus before any later miss
  request of the bank. Its four data beats follow once the way's read port is
  free and no update to the victim is in flight.
* A write-back data beat refused the read port of its way by B4, or a fill
  beat refused the write port by B6, in three cycles running stops the input
  queue and the replays until the beat has gone (the starvation hold). B2 to
  B6 drain meanwhile, so a write-back beat waits at most six cycles and a
  fill beat at most eight. Without the hold, back-to-back tests on one way
  could keep a write-back or a fill waiting for as long as they last.
* In the top, an AR that matches a pending write-back is held from that
  write-back's address beat until its B response.
* A test held in B2 or B3 takes every cycle's slot allocation, retirement,
  victim invalidation and tag write into its match, not only those of the
  cycle before it.
* A replay takes B4 and holds B1 to B3 for one cycle. The slot's tag is
  written in its first replay cycle. The slot retires in the cycle of its
  last replay, and waiting tests replay oldest first among those whose fill
  is complete.
* The valid bit of a retired slot's way is set one cycle after the
  retirement. The retirement is bypassed into B3, so B3 sees the way as
  valid from the cycle after the retirement.
* B5 forwards from B6 and from the write that left B6 one cycle earlier,
  the younger first, because a line SRAM read in the same cycle as a write
  returns the old word.

Memories
--------

==================  ======================  =============  =====  ========================
Memory              Macro                   Size (um)      Count  Use
==================  ======================  =============  =====  ========================
tag                 ``fakeram_32x46``       6.08 x 11.20   16     one per way, 32 sets of
                                                                  tag and surface
line data           ``fakeregfile_128x64``  8.36 x 33.60   16     one per way, address
                                                                  {set, entry}
fill staging        ``fakeram7_64x256``     33.25 x 46.80  1      R beats when the fill
                                                                  register is busy
write-back staging  ``fakeram7_64x256``     33.25 x 46.80  1      lines queued while W is
                                                                  busy
==================  ======================  =============  =====  ========================

The tag and data SRAMs sit behind ``hzm_tag_ram`` and ``hzm_line_ram``, and
the staging SRAMs behind ``hzm_stage_ram``. The fill SRAM is addressed by
{bank, miss slot}.

Lines move between the top and a bank as four 64-bit beats, because the data
SRAM ports are 64 bits wide. Because the staging SRAMs have no write mask,
each bank has a 256-bit fill register and a 256-bit assembly register in the
top, and the staging SRAMs are only written and read in whole lines when the
direct path is busy. The kit's memory views are typical-only, and figures
that rest on them are estimates.

Clocks and modes
----------------

============  ==============================  ============
Clock         Period                          Reset
============  ==============================  ============
``clk``       1.0 ns                          ``rst_n``
``pm_clk``    20 ns, asynchronous to ``clk``  ``pm_rst_n``
``scan_clk``  10 ns                           none
============  ==============================  ============

Each clock has its own port. While ``test_mode`` is 1, a clock mux behind its
wrapper selects ``scan_clk`` for every register.

============  =================================================================
Mode          Setting
============  =================================================================
``func``      clamps open, all clocks running
``bank_off``  clamps closed by case analysis on the clamp control alone. The
              bank clock gates stay free, so the partition pins keep their
              clock and their checks. Only the top has this mode.
``shift``     ``test_mode`` = ``scan_en`` = 1, clamps transparent,
              ``pm_pwr_req`` forced to 1
============  =================================================================

Every crossing between ``clk`` and ``pm_clk`` passes a two-flop synchronizer
behind its wrapper and is bounded by the specification's maximum delay of
1.0 ns. The asynchronous ``pm_pwr_ack`` is synchronized to ``pm_clk``.

Clock distribution
~~~~~~~~~~~~~~~~~~

Every register of ``clk`` is meant to see one arrival, whichever level it
sits in. A partition's flops are clocked its insertion delay after its clock
pin, so the top delays everything else by that much. The insertion delay is
taken as the longest clock tree path of the partition's timing view at SS
(294.7 ps in the view from the partition's tree stage, 288.4 ps in the
routed one), since most of the partition's flops lie near it: the routed
partition's 5,324 flops have a mean of 284.7 ps (``check/targets.sh``). The
middle of the view's shortest and longest paths, 249.9 ps, which the tree
stage used before, left the partitions' registers 81 to 98 ps after the
top's on the routed top (``runs/closure_fourth_pass.rst``).

* ``clk`` enters at the middle of the top region's north edge, next to the
  clock mux.
* A trunk of BUFx12 buffers, at most 55 um apart, runs from there along the
  north channel to a branch point midway between the two partitions of each
  side, and on to a gate (``u_clock_gate``) over each partition's clock pin.
  The trunk's two halves mirror each other, so the four clock pins see one
  arrival.
* The registers beside the clamps hang on their partition's gate input
  through a chain of buffers that equals the partition's insertion delay.
* The top's own tree, built by the tree builder, starts behind a chain of
  buffers at the mux that brings its mean flop latency to the partitions'.

The clock pins of all four partitions must arrive within 50 ps of one
another, the top's registers within half a buffer (12.5 ps) of the
partitions' flops at the tree stage, and, on the routed top, the partitions'
registers within 50 ps (5% of the period) of the top's mean. A path between
two levels shares only the stretch up to the mux, so every other part of both
clock paths is uncommon and takes 5% of OCV on either side. With about 700 ps
of latency, that costs such a path about 70 ps of setup and hold on every path between the levels and on the
top's port paths.

The figures below come from the top's rebuild of ``runs/closure_fourth_pass.rst``
(flow of commit 85fe1e5): the tree stage's placement estimates, on the views
from the partition's tree stage, and ``check/targets.sh`` on the final
database.

=================================================  =======  =================
Clock figure at SS                                 Limit    Measured
=================================================  =======  =================
partition insertion delay (longest path, view)              294.7 ps
top registers' mean latency, tree stage                     734.7 ps
partitions' flops, tree stage (pins + insertion)            732.5 ps
channel registers against the partitions' flops    25 ps    -6.6 to +10.2 ps
partition clock pins, routed                                413.0 to 425.2 ps
spread of the four partition clock pins, routed    50 ps    12.2 ps
top registers, routed: min, mean, max                       365.4, 698.8, 781.9 ps
partitions' registers against the top's mean       50 ps    -1.1 to +11.1 ps
=================================================  =======  =================

Power management
----------------

``hzm_pm_seq`` drives four separate controls: the bank clock enable, the
clamp control, the bank reset and ``pm_pwr_req``. Each is a request with a
synchronized acknowledge, and no step waits a counted number of cycles.
Keeping clamp, reset and clock enable apart follows *Power Gating Design:
What UPF Can Do for You, and What It Can't* (sections 4.1 and 4.2), and the
handshake with the regulator follows section 3.3 of the same paper.

.. table:: Power-down after ``pm_off_req`` rises

   ====  ======================================================================
   Step  Action
   ====  ======================================================================
   1     Dispatch stops sending tests to the banks and answers later tests
         ambiguous.
   2     ``hzm_flush`` sends a flush of all four surfaces with an index of its
         own. The banks finish earlier tests, write back every dirty line and
         invalidate all lines, and the top waits for the last B response.
   3     The bank clocks stop, the clamps close, the bank reset is asserted and
         ``pm_pwr_req`` falls, each after the previous one is acknowledged.
   4     After the synchronized ``pm_pwr_ack`` is 0, ``pm_off_ack`` rises.
   ====  ======================================================================

.. table:: Power-up after ``pm_off_req`` falls

   ====  ======================================================================
   Step  Action
   ====  ======================================================================
   1     With the synchronized ``pm_pwr_ack`` at 0, ``pm_pwr_req`` rises.
   2     After ``pm_pwr_ack`` rises, the bank clocks start with the bank reset
         held.
   3     The bank reset is released, then the clamps open.
   4     ``pm_off_ack`` falls and dispatch sends tests to the banks again.
   ====  ======================================================================

The clocks start before the reset is released because every reset in the
design is synchronous. This differs from the order in section 2.4 of the same
paper, which releases the clamps before the clocks start. The clock-enable
acknowledge returns through a synchronizer on ``pm_clk``, and the banks see
many clock edges under reset before the reset is released.

Every bank output is registered in the bank and reaches the top through an
AND clamp that gives 0 while the clamps are closed. Logic clamps are used
instead of transistor clamps so that the strategy does not depend on how the
supply is switched (section 2.2 of the same paper). An OR clamp would be used
for an active-low output, but the partition has none, since every valid and
credit is active high and 0 is its idle value. Bank inputs are not clamped.
The top holds every valid into a bank at 0 while the bank is not on.

Each bank port has its own register of the clamp control, placed beside that
bank's 85 clamps. A single control net from the top region could not reach
the clamps at the far partition's pins and return through them to the
channel registers within one cycle. The registers are listed below. In
``test_mode`` an OR gate after each bank port's register opens the clamps,
because the register itself shifts with its scan chain.

.. table:: Clamp control registers, all on ``clk``

   ==================================  =========================  ======================================
   Register                            Input                      Drives
   ==================================  =========================  ======================================
   ``g_bank[N].u_port.clamp_control``  ``clamp_open``             the pass inputs of bank N's clamps
   ``u_pm_ctrl.clamp_applied``         ``clamp_open``             the clamp acknowledge to the sequencer
   ``u_pm_ctrl.pm_rst_n_applied``      synchronized ``pm_rst_n``  the hold and the stale marking after
                                                                  a power-management reset
   ==================================  =========================  ======================================

``clamp_open`` is the synchronized clamp request of the sequencer, forced low
while the synchronized ``pm_rst_n`` is low. The registers have no reset of
their own. A power-management reset reaches them through their inputs and
closes the clamps at the next edge, and a core reset alone must leave the
power sequence as it is. ``clamp_applied`` changes at the same edge as the
register in each bank port, so the sequencer never sees an acknowledge before
all clamps have closed or opened.

In normal operation the clamp control changes only while every bank output is
0. At power-down the banks are drained and their clocks stopped, and at
power-up they have been reset. No clamp therefore changes the value seen by a
channel register, and the clamp control path is timed like any other
crossing. The clamp adds one gate to every bank output path, which the
boundary budget below includes (*Timing of Low-Power Design: Voltage Domains
and Gating*, section 7.3, part two).

Nothing is retained. The banks come back empty, and a surface whose updates
were skipped while they were off is marked stale, as the Interface page
describes. Zero-state retention keeps the verification space that of the RTL
(section 5 of the paper). In ``test_mode`` the clamps are transparent and
``pm_pwr_req`` is 1, and scan sees ordinary logic (section 3.2 of the paper).

UPF describes two domains. ``PD_TOP`` is on VDD. ``PD_BANK`` is on VDD_HZ
with the states ON and OFF. Each partition instance has its own isolation
strategy, which names its bank port's clamp control
(``g_bank[N].u_port/clamp_pass``) with a clamp value of 0 on every output of
that instance. The partition's own supply pins are ``VDD`` and ``VSS``,
joined to VDD_HZ and VSS at the top.

Resets
------

Each reset is asserted at once at its domain's ports and released
synchronously two cycles of its clock after the input rises. It enters a
two-flop synchronizer that the input clears at once, and the synchronizer's
output both resets the domain's registers and gates its ports, so a pulse of
any length resets the domain and no port takes a transfer during the reset or
its two release cycles. ``pm_rst_n`` has one synchronizer on ``pm_clk`` in
the sequencer, which also gates ``pm_pwr_req`` and ``pm_off_ack``, and one on
``clk`` in the core. The core's copy is released only after the sequencer's
own, so every pulse that one side sees the other sees too, and the clamps
cannot reopen on a request from before the reset. ``rst_n`` is also
the reset of the AXI interface at both ends. A core reset alone empties the
top and the banks while the sequencer goes on. A power-management reset
alone returns the sequencer to its off values without a write-back. The core
then answers every test that the banks held as ambiguous, drops their fills,
discards write-backs that were not yet fully assembled (with their assembly
register, beat count and AR hold), and reuses no AXI read ID until its
outstanding read has returned. After ``pm_rst_n`` is released the sequencer
keeps ``pm_pwr_req`` low and the clamps closed until the synchronized
``pm_pwr_ack`` is 0, and then powers the banks up as usual if ``pm_off_req``
is 0. The effects at
the ports are listed on the Interface page.

The clamps close at most two cycles of ``clk`` after ``pm_rst_n`` falls,
because the core's synchronizer output falls at once and the clamp registers
take it at the next edge, or at the one after it when the fall comes too
late for setup. The banks are still powered then, because VDD_HZ must stay
up for 10 ns after ``pm_pwr_req`` falls. The rest of the top takes the reset
from ``pm_rst_n_applied``, at the same edge as the clamps. A channel register
therefore captures the bank outputs for the last time at the edge at which
the clamps close, with the hold still low. From the next edge on it takes
only zeros, and the hold is set. The hold lasts until the power-up releases
the bank reset, so no bank output is captured while the bank is unpowered,
in reset or behind clamps that reopened early.

The bank reset is asserted while either the synchronized core reset or the
sequencer's reset control is asserted. Because it is synchronous, it takes
effect only while the bank clock runs, which the power-up order provides. The
credit counters in the top return to their reset values while it is
asserted. The partition registers its ``rst_n`` pin before use, so the
bank's logic leaves reset one cycle after the pin rises. The top sends
nothing to the bank in that cycle.

Test
----

The design has full scan with synchronous resets, because the kit's scan flop
has no reset pin. The six flops of the three reset synchronizers are the
exception: they need an asynchronous clear, which no scan flop of the kit has,
so they stay out of the chains, and in ``test_mode`` each synchronizer passes
its reset pin to the logic behind it. Yosys inserts the functional clock gates, whose test enables
are tied to ``scan_en``. The bank clock gate's test enable is ``test_mode``,
so that clock gates stay bypassed in test (section 7.3, part three, of the
timing document cited above). Each partition has four chains ending at its
own ports. The top has 24 chains between ``scan_in`` and ``scan_out``. Sixteen
of them pass through one bank chain each, and eight hold top flops only.
Chains are balanced and at most about 1,500 flops long, and no chain ends on
the first stage of a synchronizer. The partition timing views are written
with ``scan_en`` free, so the top's ``shift`` mode sees the scan arcs at the
partition boundary.

Floorplan
---------

The outline follows from the cell estimates, the macros and the starting
utilizations of 53% in the partitions and 50% in the top region, at about
0.13 um\ :sup:`2` per cell.

============================  ========================  =================
Item (areas in um\ :sup:`2`)  Partition                 Top region
============================  ========================  =================
cells                         24,000                    15,000
cell area                     3,120                     1,950
macros                        4 x 68 + 4 x 281 = 1,396  2 x 1,556 = 3,112
area at the utilization       8,520                     10,120
outline                       142 x 60 um               126 x 80 um
============================  ========================  =================

The row runs bank0, gap, bank1, top region, bank2, gap, bank3. The die is
4 x 142 + 126 + 2 x 8 = 710 um wide and 60 + 2 x 10 = 80 um high, about
9:1. Channels of 10 um run along the north and south of every bank. The gaps
of 8 um between bank0 and bank1 and between bank2 and bank3 carry no bus and
leave room for the vertical routes that join the north and south channels.
The outline is set again from the cell area of the first synthesis.

The synthesized netlists hold 25,767 cells in the partition and 42,488 in the
top, against the estimates of 24,000 and 15,000, so the outline was set again
from their measured areas. The partition keeps its 53% and the top region
its 50%, and the height of the row grows instead of its width:

============================  ========================  =================
Item (areas in um\ :sup:`2`)  Partition                 Top region
============================  ========================  =================
cells at synthesis            25,767                    42,488
cell area with scan flops     3,843.6                   6,846.1
macros                        1,396.0                   3,112.2
area at the utilization       9,886                     19,917
outline                       145.26 x 71.28 um         218.70 x 91.26 um
============================  ========================  =================

The die is 4 x 145.26 + 218.70 + 2 x 8.1 = 815.94 um wide and
71.28 + 2 x 9.99 = 91.26 um high, 8.94:1 and 74,463 um\ :sup:`2`. The
Floorplan page derives it and gives the placement of every block and pin.

Request and result pins sit mid-north over the top region, AXI pins
mid-south, and the power-management and scan pins on the west edge. In the
top region the request register, address unit, dispatch and reorder buffer
lie along the north half, and the AXI units and the two staging SRAMs along
the south edge with their pin edges facing the logic. Each bank has its
request, result, reset, clock and scan pins on its north edge and its line
bus and fill bus on its south edge. Inside a bank the tag SRAMs lie along
the north side and the data SRAMs along the south side, two ways at each
end, with every pin edge facing the middle of the bank. ``u_bank0`` and ``u_bank1`` are
placed in R0, ``u_bank2`` and ``u_bank3`` in MY.

Channel budget
~~~~~~~~~~~~~~

The narrowest point is the east end of bank1, where the signals of bank0 and
bank1 both run. Partitions use M1 to M6, and nothing of the top runs
horizontally over a bank. The horizontal layers in a channel are M2, M4 and M6.

================================================  =====  =====
Signals at bank1 (two banks)                      North  South
================================================  =====  =====
shared group bus                                  64
tile record with its valid, 2 x 57                114
bank results and request credit, 2 x 13           26
clock, reset, ``scan_en`` and chain ends, 2 x 11  22
line bus with its credit, 2 x 68                         136
fill bus with its credit, 2 x 71                         142
total                                             226    278
================================================  =====  =====

A 10 um channel has about 259 tracks on M2 (seven per 0.27 um row), 208 on
M4 (0.048 um pitch) and 156 on M6 (0.064 um pitch), 623 in all. The channel
cells and rails take most of M2 and the grid straps part of M6, which leaves
about 330 tracks on M4 and M6. The south channel is the tight one at 45% of
all tracks and 84% of the M4 and M6 tracks, so part of its routing must use
the M2 tracks left free by the channel cells. The first global route of the
top must show every channel under 60% of its tracks. If the south channel
fails, the fill bus moves to the banks' north edge, which gives 368 signals
north (59%) and 136 south.

The first global route of the top failed this budget in every channel next to
the top region, north as well as south (``runs/top_groute.rst``). Moving the
fill bus north therefore cannot help. The bank pins sat in the middle of each
bank's edge, and the top holds about 44,500 cells instead of 15,000. The
committed flow reaches 58% to 68% in those channels with 7,878 overflows.
Moving the bank pins toward the top region did not lower the overflow, so
the next step is a smaller top. The Design review page gives the figures
under Channel use.

Supply and bumps
~~~~~~~~~~~~~~~~

Bumps are on a 50 um grid of 14 columns (x = 30 to 680 um) and two rows
(y = 15 and 65 um). Each bank lies under three columns and the top region
under two. Power and VSS alternate in a checkerboard, which gives each bank
three VDD_HZ and three VSS bumps, and the top region two VDD and two VSS
bumps (12 VDD_HZ, 2 VDD and 14 VSS in all). M8 straps over the banks
interleave VDD with VDD_HZ and VSS. The channel logic gets VDD over many
parallel straps rather than along the channels alone. M8 and M9 carry power
only. The partition's supply pins are M7 straps. The IR feed points are the
M9 strap segments under each bump's pad.

The static drop limit is 3% at 1.25 times the peak workload's power. Drop
scales with current, so at the workload's own power the limit is
3% / 1.25 = 2.4%. Because the drops of the two levels add, it is shared as
2.0% for the top and 0.4% inside a partition. A partition's own drop is about
0.2%, and the rest goes to the top, where the SRAM power of a bank alone is
(4 x 2.0 + 4 x 0.5) mW over 8,520 um\ :sup:`2`, about 1.2 W/mm\ :sup:`2`,
fed from three bumps.

Timing
------

Setup and hold are closed in every mode at SS, 0.63 V and 100 C with 5% OCV,
and hold also at FF, with an uncertainty of 30 ps for setup and 8 ps for hold.
Each top-level functional port is registered next to its pin and has 0.4 ns
outside on the request and result ports and 0.55 ns on AXI.

Partition boundary
~~~~~~~~~~~~~~~~~~

Bank inputs arrive 0.5 ns after the clock, and bank outputs are due 0.6 ns
before it. The split gives the top the larger share because the far bank's
path crosses about 300 um of channel (from the west end of bank0 to the
channel register in the top region) and, on outputs, a clamp. The clamps are
placed beside the bank pins, each bank's clamp register beside its clamps,
and the channel registers in the top region.
Inputs get 0.1 ns less than outputs because the partition's clock gates are
clocked about 0.17 ns ahead of its flops, and some gate enables are decoded
from inputs (``fb_valid``). With 0.6 ns such a path missed setup by 23 ps
after the clock tree and repair.

.. table:: Bank output to channel register, estimates at SS

   =====================================================  =============  ========
   Part                                                   Share          Estimate
   =====================================================  =============  ========
   bank clock latency, clock-to-output and output buffer  0.4 ns (bank)  0.2 ns
   300 um of M4 with repeaters (20 ohm/um, 0.19 fF/um)    0.6 ns (top)   0.2 ns
   AND clamp                                                             0.03 ns
   setup, uncertainty and skew at the channel register                   0.1 ns
   margin in the top's share                                             0.27 ns
   =====================================================  =============  ========

The input direction has the same wire and no clamp, and a margin of about
0.15 ns in its 0.5 ns. These budgets are the project's own and are not locked.

Performance
-----------

Hit latency, from the request accepted to ``res_valid``, counts as follows.

===========================================================  ======
Path                                                         Cycles
===========================================================  ======
input register, two address stages, dispatch                 4
channel register to the bank                                 1
B1 to B6                                                     6
clamp and channel register, reorder buffer, result register  3
total, against the limit of 16                               14
===========================================================  ======

The two spare cycles can take a repeater register in the far channel if
timing needs one.

On hits each bank takes one tile a cycle, and the unit takes one group (four
tests) per cycle. The starvation hold never starts on hits, because no
write-back or fill is waiting.

Under the peak workload (every test updating, one line in eight missing, an
AXI slave without wait states) each miss's waiting test replays once and
takes one pipeline slot. Alone, that would let a bank complete eight tests
in nine cycles, or 4 x 8 / 9 = 3.56 tests a cycle for the unit. The
starvation hold costs more, and how much depends on the stream. The
workload offers each region's miss and, six regions later, that region's
seven other groups back to back, so B4 reads one way for seven cycles in a
row, and B6 writes it. A victim's data beat or a fill beat that meets such a
run on its own way is refused three times, and the bank then holds its input
until the tests already past B1 have left the port, about three cycles. Each
beat of a line can start a hold of its own. Dispatch needs a credit from
every bank, so the unit goes at the pace of the bank that holds most, and
with f holds per miss that bank completes eight tests in 9 + 3f cycles. The
share of dirty victims sets most of f, and a test that changes its entry
makes its line dirty. In the workload run, whose tests draw their depth and
stencil functions at random and cover the tile fully in 35% of cases, the
bank that holds most holds 91 times in 470 misses, f = 0.19
(``runs/workload_rate.rst``).

.. table:: Peak workload rate, L2 answering R and B one cycle after the address

   ==============================================================  ===========
   Stream                                                          Tests/cycle
   ==============================================================  ===========
   replay of each miss alone, 4 x 8 / 9                            3.56
   workload run, random functions, measured                        3.364
   every test updating with full coverage, LEQUAL, measured        3.32
   every test changing its entry (ALWAYS, new range), measured     3.24
   required                                                        3.1
   ==============================================================  ===========

The unit must accept at least 3.1 tests a cycle under the peak workload.
The figure assumes that every test updates with full coverage and changes
its entry, so that every victim is dirty, that one line in eight misses in
the workload's order of regions and groups, that the L2 answers every read
and write one cycle after its address, and that every AXI ready and
``res_ready`` stay at 1. A run that meets these assumptions measures 3.24
(f = 0.29), and the required figure leaves room for streams whose holds fall
closer together. The workload run accepts more than 4 x 8 / (9 + 3f) gives,
because a replay that falls due during a hold issues into the drained B4 and
costs no cycle of its own.

The limit of three refused cycles stays, because it bounds each write-back
beat's wait to six cycles and each fill beat's to eight for any stream of
tests. A longer limit recovers the rate only for runs on one way that are
shorter than the limit, and it lengthens both waits. Even at the 3.56 of the
replay alone each bank sends 1 / 9 = 0.11 misses a cycle, six line-bus beats
each (0.67 of the bus), and AXI carries 0.44 lines a cycle on R and on W,
well under one.

Sizes
~~~~~

``MISS_SLOTS`` is 12 (4 to 16 are acceptable, and the 4-bit slot field
allows 16). The plan started from 8, and 12 was chosen from the first
synthesis counts because it comes nearest the 24,000-cell estimate (see the
partition sizing record in ``runs/``). At the peak miss rate of one per nine
cycles, 12 slots cover a slot lifetime of 108 cycles. About 14 of them are
spent in the bank and the top (line bus, AR, fill beats and replay), and a
line's write-back and fill beats can be held up to 24 and 32 cycles more,
which leaves about 38 cycles for the L2 read at the peak rate. Eight slots
cover 72 cycles and would leave about 2. The reorder buffer has 64 groups, which at 8/9 group a cycle also covers 72 cycles
of head-of-line wait.

The cell estimates rest on the register bits below, from the interface
widths. The top is register-heavy, and its estimate of 15,000 cells leaves
about 8,000 for logic. First synthesis replaced both estimates. The counts
are held to the specification's limits of 48,000 and 30,000 cells, which
allow 1.5 times those figures. The top came out at about three times its
estimate, with about 11,000 flops, and the Design review page lists the
counts under R13 and Cell counts.

.. table:: Partition registers, planned with ``MISS_SLOTS`` at 8

   ================================  ===========
   Group                             Bits
   ================================  ===========
   input queue, 8 x 120              960
   B1 to B6                          900
   valid, dirty and pseudo-LRU bits  352
   miss slots, 8 x 49                392
   waiting tests, 16 x 110           1,760
   line bus, fill and victim beats   250
   total                             about 4,600
   ================================  ===========

.. table:: Top registers

   ==============================================  ===========
   Group                                           Bits
   ==============================================  ===========
   request register and skid buffer                514
   address stages and dispatch                     630
   descriptors, stale bits, error flag             265
   reorder buffer, 64 x 18                         1,150
   channel registers                               960
   fill and assembly registers, 8 x 256            2,048
   AXI registers, pending write-backs 16 x 43      1,330
   total                                           about 6,900
   ==============================================  ===========

Verification
------------

The reference model is written in SystemVerilog from this page and the
Interface page before the RTL. The self-checking top-level testbench
(``hzm_tb``) is written from the specification by someone other than the
RTL's author. It tests each partition where it stands, checks every result
against the model, and checks that no port accepts a transfer in reset. Its
L2 model checks read-after-write order per line and can add wait states and
error responses.

.. table:: Testbench runs

   ======================  ====================================================
   Run                     Content
   ======================  ====================================================
   ``+test=hit``           all hits, prints ``FIGURE hit_tests_per_cycle``
   ``+test=latency``       uncontended tests, prints ``FIGURE
                           hit_latency_cycles``
   ``+test=update``        range update rules, full and partial coverage,
                           same-entry tests on consecutive cycles
   ``+test=miss``          cold regions, waiting tests and replay order, slot
                           retiring
   ``+test=victim``        replacement order, write-back and fill waits,
                           clean and dirty victims, victim hit, write-back
                           before a later miss
   ``+test=flush``         flush order, invalidation, rewritten metadata
   ``+test=backpressure``  ``res_ready`` low, AXI wait states, staging SRAM
                           overflow
   ``+test=power``         banks off and on, answers while off, stale surfaces
   ``+test=resets``        each reset alone in mid-traffic, an access in the
                           first cycle after it, a slow regulator, a write-back
                           in flight at ``pm_rst_n``
   ``+test=errors``        AXI error responses, sticky flag
   ``+test=pitch``         pitch a multiple of 32 regions
   ``+test=workload``      peak workload, prints the accepted rate and gives
                           the activity
   ======================  ====================================================

The miss tracker's replay and ordering rules and the write-back and fill
order are model-checked with Murphi before their RTL is written, and ``make
model`` runs the models at the smallest size at which requests collide. The
message model covers one bank, the top's AXI units and an L2, and treats any
message that a state does not expect as an error. The pipeline model steps
B1 to B6 cycle by cycle with all the tables and only the bypasses and stalls
stated above. Both check ownership, data, order and deadlock, and both pass.
Every counterexample becomes a testbench case. The Model check page gives the
sizes of the models, their results and what they leave out.

Sign-off runs at two levels, ``hzm_bank`` (one hardened design, placed four
times) and ``hzm_top`` with the four partitions as hardened blocks. The
partition has the modes ``func`` and ``shift``, and the top all three. The
project's own scripts cover the scan shift simulation through every chain,
the four-state power-sequence simulation on the final netlist, flat timing
across the hierarchy, the IR figure scaled from the accepted rate, and the
floorplan and scan targets.

.. list-table:: Targets and results
   :header-rows: 1

   * - Figure
     - Target
     - Result
     - Source
   * - tile tests per cycle, all hits
     - at least 3.99
     - 4.0
     - ``hzm_tb +test=hit``
   * - hit latency
     - at most 16 cycles
     - 14 cycles
     - ``hzm_tb +test=latency``
   * - accepted tests per cycle, peak workload
     - at least 3.1 (every test changing its entry)
     - 3.364 (random functions), 3.24 (every test changing its entry)
     - ``hzm_tb +test=workload``
   * - cells per partition
     - about 24,000
     - 25,282 placed (25,767 synthesized)
     - ``runs/runs.rst``
   * - cells in the top
     - about 15,000
     - 44,602 placed (42,566 synthesized)
     - ``runs/runs.rst``
   * - setup WNS at SS in ``func``, placed, before the clock tree
     - at least 0
     - +45.7 ps partition, -1.4 ps top
     - ``runs/runs.rst``
   * - static IR drop, VDD and VDD_HZ
     - 2.0% top, 0.4% partition
     - not yet measured
     -
   * - south channel track use, all M2, M4 and M6 tracks
     - under 60%
     - 62% at bank1, 68% at bank2
     - ``runs/top_groute.rst``

The accepted rate under the peak workload meets its figure of 3.1, which
Performance derives from the replay of each miss and the starvation holds
(``runs/workload_rate.rst``). The channel figure fails its target, as the
channel budget above describes.

References
----------

* *Power Gating Design: What UPF Can Do for You, and What It Can't*,
  SNUG San Jose 2009, sections 2.2, 2.4, 3.2, 3.3, 4.1, 4.2 and 5.
* *Timing of Low-Power Design: Voltage Domains and Gating*, section 7.3,
  parts two and three.
