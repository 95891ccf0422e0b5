Partition with the new grid
===========================

This run takes the partition of commit 134ec3b (the grid of
``runs/bank_ir.rst``, the leaf-buffer move of ``runs/bank_clock.rst``) from
synthesis through detailed routing, in a build folder of its own, on 8
threads. The RTL and the rest of the flow are those of the routed partition
of commit ba4887f.

Routing
-------

The global route ended with 37 overflows (6 on the horizontal layers, 1 on
the vertical ones). The detailed route took 2 h 44 min, against 2 h 7 min
with the old grid, and converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 13,385
     - 2,114
     - 1,546
     - 45
     - 11
     - 7
     - 7
     - 0
   * - Minutes
     - 33
     - 47
     - 35
     - 27
     - 3
     - 1
     - 1
     - 16

The new M5 and M6 straps over the memories cost about 30% more time in the
first passes. Slack on the routed database, extracted by the flow's own
rules, before any ECO::

  5_2_route SS setup WNS 114.2 ps hold WNS -27.2 ps
  5_2_route FF setup WNS 291.7 ps hold WNS -21.3 ps
  5_2_route setup TNS 0.0 ps hold TNS -1316.3 ps

Setup now holds 114 ps of margin where the old partition missed by
34.5 ps at sign-off, and hold misses on 237 endpoints.

Timing ECO
----------

The ECO stage (``flow/scripts/route_eco.tcl``) found no setup miss, repaired
hold, added two delay cells and dropped the wires of 286 nets. Its detailed
route then reported 554,016 violations at 30% of its first pass, after
9 minutes, and was stopped. Both levels' final views take the detailed
route again.

The cause was found later on a copy of the database. ``extract_parasitics``
rewrites the wires of every net in the open database: a DEF written after
it holds 3 of the router's 52,841 patch rectangles and 46,770 of its 713,628
wire segments. The same edits routed after an extraction in the same session
gave 571,832 violations at 30% of the first pass, and 358 with the
extraction in a separate session. The stage now extracts in a second session
and edits by threshold flavor swaps and delay cells, which touched 65 nets.
Its detailed route is still slow: the first pass, which sweeps the whole
die, reached 60% after 38 minutes on 4 threads with 668 violations, and
was stopped there. No ECO result has been routed clean or timed.

Sign-off
--------

Fill, GDS and the views then came from the detailed route, and the whole
sign-off run of the partition ended::

  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row hzm_bank:ir: remove the row
  OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 103.44 ps (at most 60), u_evict/queue[2][7]$_DFFE_PP_/CLK; 22 of 5324 pins over
  SIGNOFF FAIL hzm_bank (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Old grid (commit ba4887f)
     - New grid (this run)
   * - IR drop, VDD / VSS
     - 2.47% / 2.35%
     - 0.311% / 0.330% (pass)
   * - IR drop at the named workload (``check/targets.sh``)
     - 2.56%
     - 0.341% (pass)
   * - setup at SS, ``func``
     - -34.5 ps, 32 endpoints
     - -69.0 ps, 130 endpoints (TNS -2.79 ns)
   * - hold at FF
     - +1.7 ps
     - -16.0 ps, 31 endpoints
   * - slew
     - 328 ps, 13 pins
     - 434 ps, 56 pins at SS
   * - clock-pin slew at TT
     - 96.0 ps, 27 pins
     - 103.4 ps, 22 pins
   * - cell area
     - 4,433 um2
     - 4,462.3 um2
   * - power
     - 52.9 mW
     - 52.9 mW

The grid met its aim: the only IR failure is the pending row that no longer
applies, which has been removed. DRC, LVS, routing, equivalence, gate-level
simulation, crossings and power all pass. The worst setup path runs from
``u_evict/_6616_`` into the write address of ``g_line[2]``, the worst slew
and the worst clock pins are all in ``u_evict``, and hold misses sit on the
tag memories' write data. The +114.2 ps above was read by the ECO stage straight after
``extract_parasitics``, without the parasitics file read back. The final
stage writes and reads that file, and it reads -69.0 ps on the same path,
as the sign-off does. The two
parasitics files agree to the digit (``u_evict/net2346``: 0.032173 pF and
235 resistors of 9,241 ohms in both), and the ECO stage now reads its
extraction back before it times. The 27 clock
pins of the earlier run are cured, and 22 others in ``u_evict``, whose
cause is not yet known, now exceed the limit.

The build of this run was made in a second checkout and then taken into the
project's build folder, where ``make`` reran the partition's repair stage
with this commit's script and found its database unchanged.

.. image:: hzm_bank_reroute.png

Timing ECO trial
----------------

The ECO stage (``flow/scripts/route_eco.tcl``) ran outside make on a copy
of this build's routed database, on 6 threads. Threshold-flavor swaps on
the setup paths, 348 cells, took setup from -69.0 to -4.0 ps at SS with no
new wire. The delay-cell mending then left every hold miss, since each
tag-memory input had under 165 ps of setup slack, the allowance of one
HB4xp67 at SS::

  5_3_swapped SS setup WNS -4.0 ps hold WNS 6.3 ps
  5_3_swapped FF setup WNS 242.6 ps hold WNS -19.0 ps
  eco: 348 flavor swaps, 6 cells added, 10 nets to reroute

Its route of those 10 nets ended its first pass after 55 min with 754
violations, 687 of them Metal Spacing on M1 and M2, and kept 688 after two
more passes, so the run was stopped. Where those violations lie was not
found. A smaller delay cell for the hold misses of under 25 ps at FF would
fit: HB2xp67_R gives about 22 ps at FF for 46 ps at SS on a small load,
against 38 and 78 ps for HB4xp67_R (the kit's Liberty tables).
