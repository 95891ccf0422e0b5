Model check
===========

The miss tracker's replay and ordering rules and the line traffic between a
bank and the L2 are checked with two Murphi models. The message model holds a bank, the top's AXI read and write units
and the L2 as separate agents that exchange line bus beats, fill beats and
AXI transfers, and any message that arrives where its receiver does not
expect it is an error. The pipeline model holds one bank cycle by cycle,
from the B1 input register to the data RAM write, with the miss slots, the
waiting-test buffer and the line bus. Both check ownership, data, order and
progress.

Running the models
------------------

You run both with ``make model``, which calls ``model/run_models.sh``. The
script generates each verifier with rumur, compiles it with
``cc -O2 -mcx16``, runs it on two threads and prints a PASS or FAIL line for
each model. It fails when rumur or the compiler is missing, when a model
reports an error, and when a run takes more than five minutes. Logs and
counterexample traces are written to ``build/model/``. The check is not
part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, two threads
   * - messages
     - 1,865,354
     - 8,920,214
     - about 60 s
   * - pipeline
     - 290,801
     - 456,705
     - about 6 s

Message model
-------------

The bank is abstract. It can miss on a line that it does not hold, update
a line that it holds, and evict a line at any time, writing it back when it
is dirty. A miss takes a free slot and sends a miss request. An eviction
sends a write-back address beat and two data beats. Both go on one in-order
line bus. The write unit assembles the write-back in its assembly register,
moves it to staging and issues AW and W. The L2 performs the writes of the
bank's one write ID in order and returns their B responses in that order.
The read unit issues AR in the order of the miss requests, holding the
oldest while a write-back of its line is pending anywhere from the address
beat to the B response. The L2 returns reads of different IDs in any order
and reads its memory when it answers, so an AR that overtakes a write of
the same line reads old data. An R goes to the fill register, or to the
fill RAM when the register is busy, and the register sends its line to the
bank as fill beats in entry order.

The model also holds flushes, the power-down drain (a flush of every
surface, then the banks switched off) and a power-management reset at any
moment while the banks are on. After such a reset the metadata counts as
stale, and tests are answered without a lookup, until a flush result has
been returned and the surface has been reinitialized.

The size is one bank with two lines, two miss slots and two entries a line,
a line bus of four beats, one staging entry and two outstanding writes.
Requests collide at this size because a line can be written back and then
missed again while its write is still in flight, two fills can be in
flight at once so that one waits in the fill RAM, and a flush or reset can
meet write-backs at every point of their path. Tests only change entry 0.
Entry 1 stays 0, so a beat that lands in the wrong entry still shows.

It checks:

* ownership: one slot for every line being filled, and one outstanding
  read of a line;
* data: every fill returns the line as the bank last left it, and when the
  traffic has drained the L2 and the bank hold every update;
* order: the miss request, write-back and fill beats arrive in the order
  their receivers expect, a flush result is returned only after every
  write-back sent before the bank finished the flush has its B response,
  and power-down leaves no line traffic in flight;
* progress: from every state, all traffic can drain (a rumur liveness
  property).

Pipeline model
--------------

Each rule firing of ``clock`` is one cycle, and every stage moves at once.
B2 reads the tag RAM and matches the test against the slot table. B3
classifies the test as waiting on a slot, a hit or a miss from those
matches, the valid bits and the bypass of the allocation, retirement,
invalidation and tag write of the cycle before. A miss takes a free slot
and a victim way, queues the victim's write-back ahead of its miss request,
and parks the test in the waiting buffer. B4 reads the data RAM of the hit
way, B5 takes the range forwarded from B6 or from the write that left B6
one cycle earlier, and B6 writes the data RAM. A replay enters B4 from the
waiting buffer, oldest ready test first, and the front end (B1 to B3) holds
for that cycle, so the tag write of the replay's slot uses the free tag RAM
port. The slot retires with its last replay. The victim is any way that has
no active slot and no update in B4 to B6, which covers every choice the
pseudo-LRU logic can make. The top is reduced to an in-order consumer of
the line bus that writes a write-back into memory when its last beat
arrives and reads the memory for a miss request, and a fill sender that
returns whole fills in any order with any gaps.

The size is one set with two ways, three lines (so a third line needs a
victim), two entries a line, two miss slots, a waiting buffer of two
entries and three tests. The bank starts with two clean lines, so that the
third line misses and collides with tests of the victim. A test either
reads its entry or changes it, and every change flips the stored value, so
a lost update always shows. With four tests and a three-entry buffer the
model holds about 8 million states and takes about 3.5 minutes, too close
to the time limit for the committed size.

It checks:

* ownership: no two active slots for one line, no two valid ways with one
  tag, and no valid copy of a line that is being filled into another way;
* data: every test reads exactly the value left by the earlier tests of its
  entry in arrival order, and at the end the cache and memory hold every
  update;
* order: the tests of one line are applied in arrival order, a test is
  never parked on a free slot, fill beats come in entry order and never
  meet an update in the same way, and write-back beats are never broken by
  a miss request;
* progress: every test completes (a rumur liveness property).

What the models leave out
-------------------------

Neither model holds AXI error responses, the sticky error flag, the
descriptors or more than one surface, the reorder buffer or the result
port. The message model has no pipeline and no victim rules, and its bank
evicts at will. The pipeline model has no AXI and no reset, and its top
answers a miss from memory as soon as the request arrives, which is
correct only because the message model shows that the AR hold delays the
read until every earlier write-back of the line has its B response. It
leaves out the request and line bus credits, flushes and power-down, and
the fill credits beyond one beat. A four-way set, eight slots and
four beats a line are cut down to the sizes above, which keep every
collision but not every resource count.

Findings
--------

Three rules that you might expect from the plan turned out to be wrong or
incomplete when the models were first run. Each is fixed in the model.

A power-management reset that meets a write-back on the line bus loses the
update even when the bank holds no lines any more, because the victim has
already left it. The surfaces must become stale when a write-back is
discarded, not only when the banks held a line.

A flush whose result is returned after a power-management reset can let
you rewrite the metadata while an assembled write-back from before the
reset is still running, so the old line overwrites the new one. This also
happens with the flush that is answered at once while the banks are off.
Every flush result after a power-management reset must wait for the B
responses of the write-backs that the reset left running.

A test that is held in B2 or B3 while a replay takes B4 misses the
retirement of its slot if the match registers take only the bypass of the
cycle before it entered B3. The match registers of a held test must take
every cycle's changes.

Planted faults
--------------

Each fault below was put into a copy of one model to confirm that the
checks catch it. None is in the committed models. Each counterexample is a
testbench case to add.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Testbench case
   * - B3 uses the B2 matches without the bypass
     - two slots for one line (637 states)
     - two tests of one cold line on consecutive cycles
   * - the held B2 stage takes no bypass
     - a test parked on a free slot (4,632 states)
     - a miss, then a test of the same line that sits in B2 during the
       cycle in which the last waiting test replays
   * - no forwarding from B6 to B5
     - a test misses the update before it (15,390 states)
     - an update and a test of the same entry on consecutive cycles
   * - no forwarding from the write that left B6
     - a test misses the update two cycles before it (32,564 states)
     - an update and a test of the same entry two cycles apart, while a
       miss is in B3 between them
   * - a way with an update in B4 to B6 can be a victim
     - a fill beat and an update write one way (8,846 states)
     - an update of a line, then at once a miss that can only choose that
       line's way
   * - a way with an active slot can be a victim
     - a fill beat and an update write one way (4,787 states)
     - a miss, then a second miss in the same set while the first fill is
       outstanding
   * - a miss request goes ahead of an unsent write-back
     - the fill lands before the victim's data is read, and an update is
       lost (32,784 states)
     - an update of a line, a miss that evicts it, and a fill returned as
       soon as the miss request arrives
   * - replay takes the youngest ready test
     - a test misses an update (30,284 states)
     - two tests of one entry, the first an update, both waiting on one
       miss
   * - the slot retires at its first replay
     - a later replay reads a free slot (4,422 states)
     - two tests waiting on one miss
   * - no AR hold
     - a fill returns a line older than its write-back (6,729 states)
     - an update, an eviction, a miss of the same line, and an L2 that
       delays the write until after the read
   * - ``res_flush`` before the line bus credits return
     - a flush result before one of its write-backs (1,940 states)
     - an eviction of a dirty line in the cycle before a flush, with the
       line bus held off
   * - a flush answered at once while the banks are off
     - the L2 loses an update after reinitialization (11,808 states)
     - a power-management reset during an eviction, a flush while the
       banks are off, and a delayed B response
   * - the surfaces stay clean after a discarded write-back
     - the L2 loses an update (1,015 states)
     - a power-management reset while a write-back is on the line bus
   * - a flush waiting for B responses ignores the reset
     - the L2 loses an update after reinitialization (20,992 states)
     - a flush, an eviction after it, and a power-management reset before
       the eviction's B response
   * - reads are not dropped after a power-management reset
     - a fill beat into a bank that is off (183 states)
     - a power-management reset while an AXI read is outstanding, with R
       returned after the reset

Rules for the specification
---------------------------

The models rest on these rules. The Interface page states some of them and
must state the rest (the Resets, Flush, Requests that meet and Partition
boundary sections).

#. A test held in B2 or B3 takes every cycle's slot allocation,
   retirement, victim invalidation and tag write into its match registers.
#. A replay takes B4 and holds B1 to B3 for one cycle. The slot's tag is
   written in the cycle of its first replay, and the way becomes valid
   then.
#. A slot retires in the cycle of its last replay. Waiting tests replay
   oldest first among those whose fill is complete.
#. A test that needs a slot, a waiting-buffer entry or a victim way when
   none is free holds in B3.
#. B5 takes the range from B6 and from the write that left B6 in the
   cycle before, the younger first, because a data RAM read returns the
   value from before a write in the same cycle.
#. A miss request leaves the line bus only after all four data beats of
   its own victim.
#. The read unit issues the AR of a bank in miss-request order, so a held
   AR also holds the later ones of that bank.
#. A bank raises ``res_flush`` only when every line bus credit has
   returned. The top returns the flush result when every write-back whose
   address beat it took before ``res_flush`` has its B response.
#. After a power-management reset, every flush result, including one
   answered while the banks are off, waits for the B responses of the
   write-backs that the reset left running.
#. A power-management reset makes every surface stale if the banks held a
   line or a write-back was discarded.
#. A power-management reset during the power-down drain ends the drain
   flush without a result. A user flush that it meets is answered after
   its write-backs, with the error flag set.
