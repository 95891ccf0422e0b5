Partition with the new grid
===========================

This run takes the partition of commit 58f0bf7 (the grid of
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
route again until the cause is found.

Not run yet
-----------

Fill, GDS, the views and the whole sign-off run of this partition were
started after the ECO was stopped and have not finished at this record.
The hold misses above stay until the ECO works.
