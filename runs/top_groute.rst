Top global route and channel use
================================

The top's global route is the check of the channel budget. Each bank has a
10 um channel to its north and to its south. The channel report cuts every
channel every 5 um along its length and gives the busiest cut against the
channel's horizontal tracks (M2, M4 and M6, about 623 of them).

First run
---------

The first global route, on the placement with the project's SDC, ended with
congestion after 50 extra iterations and an hour of run time::

  Total          4819143       1517179           31.48%            40 / 16 / 8579
  [WARNING GRT-0115] Global routing finished with congestion.

About four in five of the 8,579 overflows lay within 80 um of the top
region's east edge, and most of the rest near its west edge. The channels
next to the top region were far over the plan's 60%. The partition's pins
sat in the middle of its north and south edges, so every bank net ran half
a bank along the channel. The top also holds about 44,500 cells, three
times the plan's 15,000, so the top region is 247 um wide and its own nets
crowd its edges. The plan's fallback, moving the fill bus to the north
edge, cannot help, because the north channels were as full as the south
ones.

Trials
------

Two trials moved the partition's pins toward the end of the bank that faces
the top region (its east end, in R0 and in MY alike), first within 40 um
and then within 80 um. Each was a full run from the partition's floorplan
to the top's global route, in a build folder of its own. The 40 um trial
used the flow before always-enabled clock gates were bypassed; the 80 um
trial used the same flow as the committed run.

.. list-table:: Busiest cut of each channel next to the top region, all layers
   :header-rows: 1

   * - Run
     - Overflow
     - Wire length (um)
     - bank1 north
     - bank1 south
     - bank2 north
     - bank2 south
   * - first run, pins mid-bank
     - 8,579
     - 1,022,405
     - 91.2%
     - 118.4%
     - 130.0%
     - 143.4%
   * - pins within 40 um of the end
     - 9,452
     - 909,275
     - 64.0%
     - 60.6%
     - 65.7%
     - 74.5%
   * - committed flow, pins mid-bank
     - 7,878
     - 961,515
     - 66.3%
     - 61.7%
     - 58.1%
     - 67.6%
   * - pins within 80 um of the end
     - 23,594
     - 981,168
     - 69.8%
     - 66.5%
     - 53.3%
     - 74.4%

The channels farther out (north and south of bank0 and bank3) stayed
between 22% and 43% in every run. Moving the pins shortened the wire but
did not lower the overflow, which stays at the corners where the channels
meet the top region and along the top region's edges, mostly on M2. The
committed flow keeps the pins mid-bank. Its channels next to the top region
are at 58% to 68%, so the channel budget (design-review R7) is still open,
and the top's overflow of 7,878 is not routable as it stands. The next
step is to shrink the top, whose line-bus FIFOs, reorder buffer and AXI
units hold most of its 42,566 cells, and so its region and its wiring.
Detailed routing was not started.
