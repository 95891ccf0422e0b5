Peak workload rate
==================

Under the peak workload the unit accepts 3.364 tile tests per cycle
(``FIGURE accepted_tests_per_cycle`` of ``hzm_tb +test=workload``), where the
specification derives 3.56 under Performance. The measurement window holds
4,471 cycles and 3,760 groups. At one replay bubble for each of the 470
misses per bank, the same groups would take 4,230 cycles. This run found
where the other 240 cycles go.

The bench was built as sign-off builds it, with Verilator 5.046 and
``+period_ns=1``, and it reproduces 3.364. Counters were then added to a
copy of the bench and sampled on every falling ``clk`` edge inside the
window. Every per-cause count below comes from that copy. The design and
bench files of the repository are unchanged.

Where the cycles go
-------------------

Dispatch stood still in 710 cycles of the window. In every one of them a
bank had no request credit. The reorder buffer was never full and the front
end always had a group ready. No bank input queue ever filled, because the
credit loop keeps most of the eight credits in flight, so a bank that loses
a cycle soon holds back all four.

Inside a bank, a cycle in which the input queue does not pop is a lost
cycle. The table gives these cycles by cause.

.. list-table:: Cycles without a pop, per bank
   :header-rows: 1

   * - Cause
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - replay bubble
     - 427
     - 414
     - 333
     - 332
   * - starvation guard hold
     - 263
     - 283
     - 270
     - 232
   * - queue empty, waiting for dispatch
     - 18
     - 10
     - 109
     - 147
   * - tag write stuck
     - 1
     - 1
     - 0
     - 0
   * - total
     - 709
     - 708
     - 712
     - 711

Each bank made 470 misses, 469 to 471 tag writes and 469 replays. B3 never
held a test in the window. No test waited for a free slot, a free way,
space in the waiting-test buffer or space on the line bus. No beat waited
for a line-bus credit. The tag write of a new slot is made in a cycle in
which B2 is empty, such as the one ahead of a replay, so it costs no cycle
of its own. A replay that falls into a cycle already lost to another cause
costs nothing, which is why banks 2 and 3 show fewer replay bubbles and
more empty cycles.

The extra cycles are the holds of the write-back and fill starvation guard
in ``hzm_bank_evict``. When a dirty victim's data beat or a fill beat has
waited three cycles for its way's port, the guard stops the input queue and
the replays until B4 to B6 have drained. Each bank saw 83 to 91 holds of
about three cycles each. About nine in ten began with a write-back data beat
waiting for the victim way's read port, and the rest with a fill beat
waiting for the write port. In 87% of the hold cycles a replay was ready
and also had to wait.

The workload makes these waits common. Every test updates, so B4 reads and
B6 writes the hit way's line SRAM in every cycle. The stream offers the
seven hit groups of one region back to back, so one way's ports stay busy
for seven cycles in every bank. Once the sets are full every victim is
dirty and needs four reads of its way, and every fill needs four writes of
its way. When that way is the one under a run of hits, the beats wait
longer than the guard allows.
The derivation under Performance counts one slot per replay and takes the
write-back and fill beats as free, which they are on the ports of the other
three ways.

To confirm the cause, the guard was changed in a second copy of the RTL and
the run repeated. Neither change is in the repository.

.. list-table:: Workload run, guard variants
   :header-rows: 1

   * - Guard
     - Accepted tests per cycle
     - Dispatch stall cycles
     - Hold cycles per bank
   * - hold after 3 blocked cycles (RTL as committed)
     - 3.364
     - 710
     - 232 to 283
   * - hold after 8 blocked cycles
     - 3.553
     - 472
     - 0 or 1
   * - no hold
     - 3.553
     - 472
     - 0

The 710 stall cycles therefore split into 470 replay bubbles as planned, 238
cycles of guard holds, and 2 cycles that the counters do not separate
further.

Recovering the rate
-------------------

Raising the guard's threshold above the longest run of hits on one way
recovers the rate. At eight blocked cycles the unit accepts 3.553 tests a
cycle, within 0.1% of the derived figure, and all twelve bench runs passed
with that copy. The blocked-cycle counter then needs four bits instead of
two. A write-back or a fill can wait up to eight cycles instead of three,
which lengthens a slot's lifetime by a few cycles against the 108 that the
twelve slots cover at the peak miss rate. The specification gives no bound
on this wait, so the threshold is a choice for the team. Making the change
is left open.

What was not checked
--------------------

Only the workload run was probed. The variants were run through the twelve
bench runs but not through synthesis or timing. A stream with longer runs
of hits on one way would need a higher threshold.

Bound with the guard kept
-------------------------

The specification now keeps the limit of three refused cycles, states the
waits that it allows (six cycles for a write-back beat, eight for a fill
beat) and fixes the replacement order. It takes the workload's bound from
the rate that the design accepts with the guard, which rests on the counts
below. They come from a second copy of the bench, sampled over the same
window of 4,471 cycles. That bench's reference model follows the ways of
every set, and it predicted all 1,496 evictions of the run. The copy read
the model's way of each missing line and of the line of the region six
back, whose seven hits follow the miss, and counted the holds of
``hzm_bank_evict``. The counters are not in the repository.

.. list-table:: Holds per bank over the window
   :header-rows: 1

   * - Count
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - misses
     - 470
     - 470
     - 470
     - 470
   * - victim evicted from the way of the following run of hits (model)
     - 82
     - 82
     - 82
     - 82
   * - holds begun by a write-back beat
     - 78
     - 79
     - 78
     - 75
   * - holds begun by a fill beat
     - 2
     - 3
     - 0
     - 0
   * - holds begun as the refused beat got its port
     - 9
     - 9
     - 5
     - 9
   * - holds in all
     - 89
     - 91
     - 83
     - 84
   * - hold cycles
     - 263
     - 283
     - 270
     - 232

All four banks see the same tests, so the model gives the same count in
each. A hold lasts 2.8 to 3.3 cycles on average. With three cycles a hold
and the 91 holds of bank 1, the bank that holds most, the specification
derives 4 x 8 / (9 + 3 x 91 / 470) = 3.34 tests a cycle as the bound. The
run measures 3.364, because a replay that falls due during a hold costs no
cycle of its own.

Only the workload run was probed, and the copy was not kept.

Streams that change every entry
-------------------------------

The figure of 3.34 rested on the holds counted in the workload run alone,
whose tests draw their depth and stencil functions at random, cover the tile
fully in 35% of cases and leave many entries unchanged. Streams that keep to
the peak workload's description but make more victims dirty run slower. A
copy of the bench of commit b79de6f took the workload run's stream and
window and set every test's functions, coverage and range by plusarg. The L2
answered R and B one cycle after the address, every ready and ``res_ready``
stayed at 1, and the design files were unchanged.

.. list-table:: Accepted tile tests per cycle, workload run's stream and window
   :header-rows: 1

   * - Tests (every one updating)
     - Rate
   * - random functions and coverage (the workload run)
     - 3.364
   * - ALWAYS, full coverage, the same range in every test
     - 3.364
   * - LEQUAL, full coverage, ranges drawn around the entry
     - 3.322
   * - ALWAYS, full coverage, ranges drawn around the entry
     - 3.241
   * - ALWAYS, full coverage, a new random range in every test
     - 3.239

A test that writes the range its entry already holds leaves the line clean,
so the same range in every test runs as fast as the workload run. When every
test changes its entry, every victim is dirty and the rate is 3.24, which
gives f = (4 x 8 / 3.24 - 9) / 3 = 0.29 holds per miss. The specification now
asks for at least 3.1 under the peak workload, with every test changing its
entry, and leaves room for orders whose holds fall closer together. The copy
was not kept.
