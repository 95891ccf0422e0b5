Interface
=========

Esposende-HZM takes tile-test groups from the raster engine, keeps the
hierarchical-Z metadata of four surfaces in four bank partitions, and returns
one result for every accepted packet in request order. This page gives what
you can see at the top-level ports and at the partition boundary, and the
outcome wherever two requests meet on one address or resource. The numbers
here are the ones that the testbench and the reference model check.

All widths and field offsets are also defined in ``rtl/hzm_pkg.sv``.

Top-level ports
---------------

Every functional port is registered next to its pin, so a transfer takes
effect at the rising edge of ``clk`` where valid and ready are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core and AXI reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - clk
     - request handshake
   * - ``req_data``
     - in
     - 256
     - clk
     - one packet per transfer
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk
     - result handshake
   * - ``res_data``
     - out
     - 16
     - clk
     - one result per accepted packet, in request order
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - clk
     - AXI4 master, 256-bit data, 48-bit address, 6-bit ID
   * - ``pm_clk``
     - in
     - 1
     - 
     - power-management clock, 50 MHz, asynchronous to ``clk``
   * - ``pm_rst_n``
     - in
     - 1
     - async
     - power-management reset, active low
   * - ``pm_off_req``
     - in
     - 1
     - pm_clk
     - request to switch the banks off
   * - ``pm_off_ack``
     - out
     - 1
     - pm_clk
     - the banks are off
   * - ``pm_pwr_req``
     - out
     - 1
     - pm_clk
     - VDD_HZ supply request to the board regulator
   * - ``pm_pwr_ack``
     - in
     - 1
     - async
     - VDD_HZ is up
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan_clk
     - scan chains

AXI4 master
~~~~~~~~~~~

Every transaction is one 32-byte beat. The fixed fields are driven as
constants: ``axi_awlen`` and ``axi_arlen`` are 0, ``axi_awsize`` and
``axi_arsize`` are 5, ``axi_awburst`` and ``axi_arburst`` are INCR (1),
``axi_wstrb`` is all ones and ``axi_wlast`` is 1. AXI4 signals that are not
listed (cache, protection, QoS, region, lock, user) are not present and take
their AXI4 default values at the interconnect.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - AW
     - ``axi_awid[5:0]``, ``axi_awaddr[47:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``, ``axi_awready``
   * - W
     - ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
   * - B
     - ``axi_bid[5:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
   * - AR
     - ``axi_arid[5:0]``, ``axi_araddr[47:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``, ``axi_arready``
   * - R
     - ``axi_rid[5:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``

A read fetches one metadata line with ID {bank, miss slot}. A write stores
one line with ID {bank, 4'b0000}, so B responses of one bank return in order.
``axi_rlast`` is ignored because every read is one beat. A response of SLVERR
or DECERR is an error (see "Errors").

Request packets
---------------

A request transfer carries one packet. Bits [1:0] give its type.

.. list-table:: Header, bits [31:0] of every packet
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - type
     - 0 test, 1 descriptor load, 2 flush, 3 other
   * - [3:2]
     - surface
     - surface index, 0 to 3
   * - [6:4]
     - depth function
     - compare function, see below (test only)
   * - [7]
     - update
     - depth writes are enabled for this primitive (test only)
   * - [8]
     - full
     - every pixel of all four tiles is covered (test only)
   * - [11:9]
     - stencil function
     - compare function (test only)
   * - [21:12]
     - group X
     - X of the 2x2 tile group (test only)
   * - [31:22]
     - group Y
     - Y of the 2x2 tile group (test only)

For a flush, bit [4] is "all surfaces"; when it is 0 only the named surface is
flushed. Bits of a field that a type does not use are ignored.

Test packet
~~~~~~~~~~~

Tile *i* (0 to 3) of a group at (X, Y) is the 8x8 tile at
(2X + i[0], 2Y + i[1]). Its record sits at bits [32 + 56i +: 56].

.. list-table:: Tile record
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - minimum depth of the primitive over the tile
   * - [47:24]
     - maximum depth of the primitive over the tile
   * - [55:48]
     - stencil reference

Depth is an unsigned 24-bit number, larger meaning farther. A record with
minimum above maximum is tested as given, and its results are not specified.

Descriptor packet
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:2]
     - surface
     - descriptor to load
   * - [79:32]
     - base
     - byte address of the surface's metadata; bits [6:0] are taken as 0
   * - [95:80]
     - pitch
     - width of the surface in 32x32-pixel regions
   * - [96]
     - enable
     - 1: the surface holds 24-bit depth metadata; 0: no surface

Loading a descriptor applies to every later packet in request order and
clears the surface's stale bit. It changes no cached line: lines of an old
base stay cached under their own address, are still written back, and no
later test matches them unless the new base maps onto them. Two enabled
descriptors must not map onto the same line.

Result port
-----------

.. list-table:: ``res_data``
   :header-rows: 1

   * - Bits
     - Test result
     - Descriptor
     - Flush
     - Other
   * - [15:14]
     - 0
     - 1
     - 2
     - 3
   * - [11:8]
     - update flag of tile 3 to 0
     - 0
     - 0
     - 0
   * - [7:0]
     - outcome of tile *i* at [2i+1:2i]
     - 0
     - bit 0: error flag
     - 0

Bits [13:12] are 0. An outcome is 0 for ambiguous, 1 for accept and 2 for
reject; 3 is never returned. An update flag is 1 when the tile's stored range
was changed by this test.

Tile test
---------

A test compares the primitive's range [pmin, pmax] and stencil reference with
the stored entry's range [smin, smax] and stencil summary.

.. list-table:: Depth outcome
   :header-rows: 1

   * - Function
     - Accept when
     - Reject when
   * - NEVER (0)
     - never
     - always
   * - LESS (1)
     - pmax < smin
     - pmin >= smax
   * - EQUAL (2)
     - never
     - pmax < smin or pmin > smax
   * - LEQUAL (3)
     - pmax <= smin
     - pmin > smax
   * - GREATER (4)
     - pmin > smax
     - pmax <= smin
   * - NOTEQUAL (5)
     - pmax < smin or pmin > smax
     - never
   * - GEQUAL (6)
     - pmin >= smax
     - pmax < smin
   * - ALWAYS (7)
     - always
     - never

Where neither holds, the depth outcome is ambiguous. The stencil outcome is
accept for ALWAYS and reject for NEVER. For any other function it is decided
only when the entry's stencil is uniform: the function compares the
reference with the stored value (for example LESS passes when
reference < value), giving accept or reject. A stencil that is not uniform
gives ambiguous.

The tile's outcome is reject if either outcome is reject, accept if both are
accept, and ambiguous otherwise. An entry whose error bit is set, a test of a
surface that is not enabled or is stale, and every test while the banks are
not on, give ambiguous with no update.

Range update
~~~~~~~~~~~~

When the update bit is 1 and the outcome is not reject, the stored range
becomes [nmin, nmax]. The stencil summary and plane mode are never changed
by a test.

.. list-table::
   :header-rows: 1

   * - Function
     - full = 1
     - full = 0
   * - LESS, LEQUAL
     - [min(smin, pmin), min(smax, pmax)]
     - [min(smin, pmin), smax]
   * - GREATER, GEQUAL
     - [max(smin, pmin), max(smax, pmax)]
     - [smin, max(smax, pmax)]
   * - ALWAYS
     - [pmin, pmax]
     - [min(smin, pmin), max(smax, pmax)]
   * - NOTEQUAL
     - [min(smin, pmin), max(smax, pmax)]
     - [min(smin, pmin), max(smax, pmax)]
   * - EQUAL, NEVER
     - unchanged
     - unchanged

The "full = 1" column applies only when the full-coverage bit is 1 and the
stencil outcome is accept. Otherwise the "full = 0" column applies, because
pixels that are not covered, or that fail the stencil test, keep their old
depth. So a bound moves inward only when every pixel of the tile is known to
take part. A line becomes dirty when an entry's range changes.

Address mapping
---------------

A tile at (TX, TY) of surface S is in region (TX >> 2, TY >> 2). Its bank is
{TY[0], TX[0]}, so tile *i* of a group goes to bank *i*. Its entry within the
line is {TY[1], TX[1]}. The line's byte address is

    base + (region Y x pitch + region X) x 128 + bank x 32

taken modulo 2^48. Address bits [47:12] are the tag and the set is
address bits [11:7] XOR [16:12]. All four tiles of a group share tag, set and
entry, so the top sends those once for every group.

Metadata entry
--------------

A line is 256 bits, four 64-bit entries, entry 0 in bits [63:0].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - minimum depth
   * - [47:24]
     - maximum depth
   * - [55:48]
     - stencil value
   * - [56]
     - stencil uniform: every pixel holds the stencil value
   * - [58:57]
     - compression-plane mode, owned by the depth unit and kept as read
   * - [63:59]
     - zero in memory; bit 59 is the error bit inside the unit

Each bank caches 128 lines, 32 sets of four ways. Lines are filled by an AXI
read of the whole line and written back whole when they are dirty and are
evicted or flushed. A write-back always carries bits [63:59] as zero.

Replacement
-----------

Each set of each bank has a three-bit pseudo-LRU tree that names the way to
replace next, the preferred way. Bit 0 picks a half of the set, and bit 1 or
bit 2 then picks a way within that half.

.. list-table:: Preferred way
   :header-rows: 1

   * - Bit 0
     - Bit 1
     - Bit 2
     - Preferred way
   * - 0
     - 0
     - any
     - 0
   * - 0
     - 1
     - any
     - 1
   * - 1
     - any
     - 0
     - 2
   * - 1
     - any
     - 1
     - 3

A test that hits touches its way, and a miss touches the way it takes as its
victim. A touch turns the tree away from that way and keeps the bit of the
other half.

.. list-table:: Tree after a touch
   :header-rows: 1

   * - Way touched
     - Bit 0
     - Bit 1
     - Bit 2
   * - 0
     - 1
     - 1
     - kept
   * - 1
     - 1
     - 0
     - kept
   * - 2
     - 0
     - kept
     - 1
   * - 3
     - 0
     - kept
     - 0

A bank touches in the order in which it looks its tests up, which is request
order. A test that waits behind a miss in flight touches nothing, and
neither do replays, flushes and tests answered without a lookup. After
``rst_n`` and after every power-up, bits [2:0] of the tree of set *s* hold
*s* mod 8, so neighbouring sets start at different ways. A flush leaves the
trees as they are.

A miss takes as its victim:

1. the preferred way, if it is not held and either it is invalid or no way
   of the set is both invalid and not held;
2. otherwise the lowest-numbered way that is invalid and not held;
3. otherwise the lowest-numbered way that is not held.

When every way of the set is held, the miss waits and chooses again in the
next cycle. A way is held from the miss that fills it until the cycle after
its last waiting test has replayed, and while a test of the same set is in
B4 to B6. The victim's line is written back if it is dirty, and a later test
of it misses and reads it again.

The table follows set 0 of a fresh bank through lines A to E of that set,
with each row sent after the results of the row before. The victim run of
the testbench checks this sequence.

.. list-table:: Example, set 0 of a fresh bank
   :header-rows: 1

   * - Tests
     - Ways
     - Tree after (bits 0, 1, 2)
     - Victim
   * - A, B, C, D miss
     - 0, 2, 1, 3
     - 0, 0, 0
     - none, the set was empty
   * - A, C, B, D hit
     - 0, 1, 2, 3
     - 0, 0, 0
     -
   * - E misses
     - 0
     - 1, 1, 0
     - A
   * - B, C, D, E hit
     - 2, 1, 3, 0
     - 1, 1, 0
     -
   * - A misses
     - 2
     - 0, 1, 1
     - B

Whether a way is held, and whether some tests touch, depends on timing
inside the bank, but you can bound both from the ports. A way can be held
only while its line has a test whose result has not yet been returned. A
test of a line whose miss may still be in flight touches only if it hits.
That miss may be in flight while the test that missed, or a test of the line
sent while that miss was open, has not been answered. The victim is fixed
whenever every case that this leaves open gives the same way, and it is
always fixed when every test of the set is sent after the results of the
earlier tests of the set. Otherwise the victim is free among the ways that
the rules allow.

Write-back and fill waits
-------------------------

A victim's four data beats are read through the read port of its way's line
SRAM, which B4 also uses, and a fill's four beats are written through the
write port that B6 uses. The test in B4 or B6 has the port first. So that a
run of tests on one way cannot hold a write-back or a fill off, each bank
counts the cycles in which a waiting beat is refused its port. After three
refusals in a row, the bank stops taking tests from its input queue and
stops replays until the beat has gone. The tests already in B2 to B6 finish,
which bounds the wait.

.. list-table::
   :header-rows: 1

   * - Beat
     - Port
     - Refused for at most
   * - write-back data
     - read port of the victim's way
     - 6 cycles
   * - fill
     - write port of the filled way
     - 8 cycles

The bound holds for each beat on its own. The hold ends as soon as its beat
has gone, and the tests still in B2 to B6 can then refuse the line's next
beat, which may start another hold. A line's four beats are therefore refused
for at most 4 x 6 = 24 cycles for a write-back and 4 x 8 = 32 cycles for a
fill. The miss's own request waits behind its victim's four data beats on the
line bus, and the top issues the victim's AW once it holds all four, so with
no other miss of that bank in flight, tests that follow a miss in request
order delay the miss's AR and its victim's AW by at most 24 cycles against the
same tests on another way. The fill goes into the victim's way, and the
miss's result is delayed by at most 24 + 32 = 56 cycles. When the miss takes
an empty way, nothing is written back and the result is delayed by at most 32
cycles. The victim run measures these figures with all four banks missing
together, AXI ready on every channel and the L2 answering each read six
cycles after its AR.

.. list-table:: Cycles from the miss accepted, victim run
   :header-rows: 1

   * - Case
     - AR
     - AW
     - Result
   * - dirty victim, then 40 tests of another way
     - 25
     - 24
     -
   * - dirty victim, then 40 tests of the victim's way
     - 31
     - 30
     -
   * - empty way, then 60 updating tests of another way
     -
     -
     - 38
   * - empty way, then 60 updating tests of the filled way
     -
     -
     - 46

While a bank holds, its request credits stop coming back, so the request
port can refuse packets for a few cycles. The specification derives what
this costs at the peak workload (see Performance).

Flush
-----

A flush finishes every earlier test, writes back every dirty line of the
named surfaces, waits for all of their write responses, and invalidates every
line of those surfaces, clean ones included, before its result is returned.
After the result, you can rewrite the surface's metadata in memory and no old
value stays cached. The flush result's error bit is the sticky error flag,
which is then cleared. While the banks are not on, a flush does not visit
the banks and is answered as soon as every write-back already under way has
its B response. Its error bit is the sticky error flag as well. During the
power-down drain the banks take no tests but may still hold dirty lines, so a
flush accepted after the top has seen ``pm_off_req`` waits until the drain
has finished, and its result follows the B responses of every write-back of
the drain.

Surface state
-------------

.. list-table::
   :header-rows: 1

   * - State
     - After ``rst_n``
     - Set by
     - Cleared by
   * - descriptor (base, pitch, enable)
     - enable = 0
     - descriptor load
     - descriptor load
   * - stale bit, one per surface
     - 0
     - see below
     - descriptor load of that surface
   * - sticky error flag
     - 0
     - any AXI error response
     - a flush result

A surface becomes stale when an update it asked for may not have been made:
a test with update = 1 answered without a lookup while the banks are not on,
a test with update = 1 of an entry whose error bit is set, a write-back whose
B response is an error, and, for all four surfaces, a power-management reset
while the banks held lines or while a write-back was being assembled. The
banks count as holding lines from their first miss after power-up until the
next power-down or ``rst_n``, a flush notwithstanding. Every test of a stale
surface is answered ambiguous without a lookup, so no test is decided
against a range that may no longer contain the depths in memory. The bit
acts on every test accepted after the event that sets it, and a test
accepted before it may be looked up or answered ambiguous. A skipped update
that the banks report after a later descriptor load of the surface may set
the bit again. You clear the bit by loading the descriptor again after
reinitializing the surface's metadata.

Metadata ownership
------------------

From the first test of a surface until a flush of that surface has
completed, the unit owns the surface's metadata lines. No other agent may
write them in that time, because a write-back stores the whole line,
stencil summary and plane mode included, as the unit read it. The stencil
summary and plane mode are kept by software and the depth unit. A draw that
writes stencil must be followed by a flush of the surface and a rewrite of
the summary in memory before a later test relies on the stencil function.

Errors
------

A read error (RRESP of 2 or 3) installs the line with the error bit set in
all four entries. Such a line answers ambiguous, is never updated or written
back, and can be evicted. A write error (BRESP of 2 or 3) makes the line's
surface stale. Both set the sticky error flag.

Tests of that surface accepted before the write error's B response are past
the stale check, and some of them can still meet the line in a bank after it
has been read again from memory as it was before the failed write. None of
them is decided against it. A read of the line that waited for the failed
write installs the line as after a read error, without setting the sticky
error flag again. From two cycles after the B response until you load the
descriptor again, every test result of the surface that leaves the reorder
buffer is ambiguous with all update flags 0, whether the test was looked
up or not.

Power management
----------------

The banks are on VDD_HZ, which the board regulator switches at the request
of ``pm_pwr_req``. The sequencer runs on ``pm_clk`` and follows
``pm_off_req``: the banks are wanted on while it is 0 and off while it is 1.
Each step is a request with a synchronized acknowledge, never a counted
delay.

Power-down, after ``pm_off_req`` rises:

1. The top stops sending tests to the banks and answers every later test as
   ambiguous.
2. The banks finish every earlier test, write back every dirty line and
   invalidate all lines, and the top waits for every write response. An
   earlier test that waits for a reorder-buffer entry still goes to the
   banks, so the drain waits while ``res_ready`` holds results back.
3. The bank clocks stop, the clamps close, the bank reset is asserted and
   ``pm_pwr_req`` falls.
4. When ``pm_pwr_ack`` has fallen, ``pm_off_ack`` rises.

Power-up, after ``pm_off_req`` falls:

1. ``pm_pwr_req`` rises, after ``pm_pwr_ack`` has been seen low.
2. When ``pm_pwr_ack`` has risen, the bank clocks start with reset held.
3. The bank reset is released, then the clamps open.
4. The banks are on and ``pm_off_ack`` falls.

Tests accepted before ``pm_off_ack`` falls may be looked up or answered
ambiguous, and every test accepted after it is looked up.

The sequencer finishes a sequence that it has begun and then follows the
current level of ``pm_off_req``, so you should hold ``pm_off_req`` until
``pm_off_ack`` has followed it. Nothing is retained, so the banks come back
empty. Every bank output reaches
the top through an AND clamp that gives 0 while the clamps are closed. The
clamp control is a register on the core clock in each bank port, and all four
follow the sequencer's request through one synchronizer. Every bank output is
therefore cut at one edge of ``clk``, and no channel register captures part
of a bank result. In ``test_mode`` the clamps are transparent and
``pm_pwr_req`` is 1.

Resets
------

Each reset is asserted at once at its domain's ports and released
synchronously, two cycles of its clock after the input rises. A pulse of any
length resets its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - At once
     - Effect
   * - ``rst_n`` alone
     - ``req_ready``, ``res_valid`` and every AXI valid and ready fall
     - the top and the banks are emptied, descriptors are disabled, stale
       bits and the error flag are cleared; packets not yet answered are
       lost; the sequencer goes on
   * - ``pm_rst_n`` alone
     - ``pm_pwr_req`` and ``pm_off_ack`` fall; the clamps close at an edge of
       ``clk`` within two cycles
     - the sequencer takes its off values (clamps closed, bank clocks
       stopped, bank reset, supply request low) with no write-back; see below

After a power-management reset the core answers every test that the banks
held as ambiguous, makes every surface stale if the banks held any line,
drops the fills of those misses, discards every write-back that was not yet
fully assembled, and reuses no AXI read ID until its outstanding read has
returned. Write-backs already assembled still complete, and every later flush result
waits for their B responses. A power-management reset during the power-down
drain ends the drain. The sequencer then
keeps ``pm_pwr_req`` low and the clamps closed until the synchronized
``pm_pwr_ack`` is 0, and powers the banks up through the normal sequence if
``pm_off_req`` is 0. ``pm_off_ack`` rises once the synchronized
``pm_pwr_ack`` is 0.

No port accepts a transfer while the logic behind it is in reset: the
request port and the AXI responses are refused during ``rst_n`` and its two
release cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two tests of one entry on consecutive cycles
     - the second is decided against the range written by the first
   * - Two tests of one line, other entries
     - both are applied; the line is written back once with both
   * - A test of a line whose miss is in flight
     - it waits and replays after the fill, in arrival order with the other
       waiting tests of that line; a new test of the line waits behind them
   * - Two consecutive tests of one cold line
     - one AXI read; the second waits for it
   * - A test of a line just chosen as a victim
     - it misses and fetches the line again after the victim's write-back
   * - A miss of a line whose write-back is pending
     - its AXI read is issued only after that write's B response, and after
       an error response the line is installed with its error bit set
   * - Write-backs and reads of different lines
     - the order on AXI is free
   * - Fill beats of different misses
     - the order is free; the four beats of one fill are in entry order
   * - A write-back or a fill and tests on the same way
     - the tests take the port first, and the beat waits at most as given
       under "Write-back and fill waits"
   * - A miss one or two cycles after a hit of the same set
     - the victim follows the tree as the hit left it, and the hit's way is
       held
   * - A flush and tests before it
     - the tests complete first and their updates are written back
   * - A flush and tests after it
     - the tests are looked up after the flush's invalidation
   * - A descriptor load and tests
     - tests before it use the old descriptor, tests after it the new one
   * - ``pm_off_req`` and tests
     - the top sees the request at the second rising edge of ``clk`` after
       the second ``pm_clk`` edge that samples ``pm_off_req`` high, or at the
       third when the crossing resolves late; packets accepted up to that
       edge reach the banks in request order, and every later test is
       answered ambiguous
   * - Results of different groups
     - always in request order

Partition boundary
------------------

Each ``hzm_bank`` holds one quarter of the metadata lines. Requests and
results use its north edge, the line bus and fill bus its south edge. Every
bank output is registered in the bank and passes a clamp and a channel
register in the top; every bank input is driven from a register in the top.
The bank's ``clk`` is the top's gated bank clock and its ``rst_n`` is the
synchronous bank reset.

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a request for this bank
   * - ``req_flush``
     - in
     - 1
     - 1: flush, 0: tile test
   * - ``req_seq``
     - in
     - 6
     - reorder-buffer index, returned with the result
   * - ``req_surface``
     - in
     - 2
     - surface of the test
   * - ``req_tag``, ``req_set``, ``req_entry``
     - in
     - 36, 5, 2
     - line and entry
   * - ``req_depth_func``, ``req_stencil_func``
     - in
     - 3, 3
     - compare functions
   * - ``req_update``, ``req_full``
     - in
     - 1, 1
     - update enable and full coverage
   * - ``req_flush_mask``
     - in
     - 4
     - surfaces that a flush names
   * - ``req_min``, ``req_max``, ``req_stencil_ref``
     - in
     - 24, 24, 8
     - this bank's tile record
   * - ``req_credit``
     - out
     - 1
     - one request left the bank's input queue
   * - ``res_valid``
     - out
     - 1
     - one result
   * - ``res_seq``
     - out
     - 6
     - the request's reorder-buffer index
   * - ``res_flush``
     - out
     - 1
     - the flush with this index has finished in the bank
   * - ``res_outcome``, ``res_updated``, ``res_skipped``
     - out
     - 2, 1, 1
     - outcome, update flag, update not made (error entry)

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lb_valid``, ``lb_kind``, ``lb_data``
     - out
     - 1, 2, 64
     - line bus beat: 0 miss request, 1 write-back address, 2 write-back data
   * - ``lb_credit``
     - in
     - 1
     - one line-bus beat was taken by the top
   * - ``fb_valid``, ``fb_slot``, ``fb_error``, ``fb_data``
     - in
     - 1, 4, 1, 64
     - fill beat for a miss slot
   * - ``fb_credit``
     - out
     - 1
     - one fill beat was written into the bank

The shared fields (every ``req_*`` port except ``req_valid`` and the tile
record) are one bus for the two banks of a side. A request is sent to all four
banks in the same cycle, each with its own tile record.

Flow control is by credits, counted in the sender and restored to their
reset values whenever the bank is in reset: 8 requests, 8 line-bus beats and
4 fill beats. A credit is returned one for one, and the receiver never
refuses a beat for which it granted a credit.

An address beat holds the tag in bits [35:0] and the set in [40:36]; a miss
request adds its slot in [44:41] and a write-back address its surface in
[42:41]. The other bits are 0. A write-back address is followed by four data
beats, entry 0 first, and no other beat of that bank comes between them. The line bus of a bank is in order. A miss request leaves only after every
data beat of its own victim, and the top issues a bank's AXI reads in the
order of its miss requests, so a read held behind a pending write-back also
holds that bank's later reads. A bank raises ``res_flush`` only when every
line-bus credit has come back, so the top has taken the address beat of every
write-back that the flush caused before it sees the flush finish.

The four beats of one fill are sent in entry order, and no beat of another
fill comes between them. ``fb_error`` is the same on all four.

A bank returns exactly one result for every test and one ``res_flush`` for
every flush, each with its request's index. A flush with mask 4'b1111 that
the top issues for a power-down carries an index of its own and returns no
result to the result port.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tile tests per cycle, all hits, no backpressure
     - 4 (one group a cycle), at least 3.99 over a long run
   * - hit latency, request accepted to result valid, no contention
     - at most 16 cycles
   * - tile tests accepted per cycle, peak workload (every test updating
       with full coverage and changing its entry, one line in eight missing
       in the workload's order, R and B one cycle after their address, every
       ready and ``res_ready`` at 1)
     - at least 3.1, because of the replay of each miss and the holds under
       "Write-back and fill waits" (derived in the specification)
   * - in-flight misses per bank (MISS_SLOTS)
     - 12
