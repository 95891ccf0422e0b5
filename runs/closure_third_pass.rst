Closure, third pass: partition signed off, top started on early views
=====================================================================

Both levels were built from an empty build folder with the flow of commit
e0363ad, the partition through ``make -j2 final-bank abstract-bank
final-top`` on 7 threads a stage (its detailed route too), beside the top's
stages on 8.

Partition
---------

Stage times
~~~~~~~~~~~

From ``build/flow_runs.txt`` of this build, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 43
   * - floorplan, grid, scan flops
     - 38
   * - global placement to placement gate
     - 125
   * - clock tree and its repair
     - 88
   * - early timing views, three corners
     - 40
   * - global route
     - 183
   * - detailed route (7 threads)
     - 3,099
   * - ECO
     - 604
   * - final, GDS, three timing views
     - 39 + 5 + 64

The detailed route took 52 min on 7 threads, against 46 min on 14 in the
build of ``closure_second_pass.rst``: the top's stages ran beside it. The
partition took 74 min from synthesis to its final timing views.

ECO
~~~

The ECO stage now reads the extracted wires again after every change. A trial
on the tree stage's database showed why: swapping a cell's master drops the
parasitics of every net on its pins, so a delay cell swapped to another
flavor and back read 17.9 ps of hold at FF where it had read 20.9 ps. The
ECO had timed every swapped or rewired net without its wire, which is how it
predicted +12.8 ps of setup for the delay cell that sign-off then read at
-34.0 ps.

The lines of this build's ECO (``build/hzm_bank/route_eco.log``):

::

   5_2_route SS setup WNS 12.8 ps hold WNS 11.1 ps
   5_2_route FF setup WNS 254.4 ps hold WNS -1.6 ps
   eco: 5 nets split with 18 buffers
   mend_hold: 1 delay cells named mend_eco_*
   5_3_mended SS setup WNS 6.9 ps hold WNS 11.1 ps
   eco: 1 delay cell steps taken on mend_eco_*, 1 cells changed, 0 undone for hold
   5_3_tuned FF setup WNS 254.4 ps hold WNS 0.2 ps
   eco: 1 delay cells moved to the memory pins they drive
   eco: 311 markers around the changed nets, 0 of them on a rewired net
   5_3_eco SS setup WNS 11.9 ps hold WNS 11.2 ps
   5_3_eco FF setup WNS 254.5 ps hold WNS 1.6 ps

The delay cell on the tag memory's write data (``mend_eco_1``) went from
HB4xp67_R to HB4xp67_L, which gave back the 5.9 ps that it cost at SS, and it
stands at the memory's pin.

A trial of the tuning step on the tree stage's 589 hold buffers found that
a step which holds its own paths can still break a neighbour's: the smaller
input load speeds up the shared driver, and -17.3 ps of hold at FF appeared
on a sibling path. The step also read the pin's ``slack_min`` property,
which gives one corner only. The committed step times the cell's paths at
SS and FF and undoes its steps, last first, while either corner's worst hold
falls below its value before tuning.

Sign-off
~~~~~~~~

``signoff run signoff/hzm_bank.toml --record -j 6`` (8 min, beside the
top's placement):

::

   SIGNOFF PASS hzm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure_second_pass.rst``
     - this build
   * - setup WNS, SS
     - -2.5 ps
     - +11.9 ps
   * - hold WNS
     - +2.8 ps
     - +2.8 ps
   * - die
     - 10,354 um2
     - 10,354.1 um2
   * - cell area
     - 4,080.8 um2
     - 4,080.75 um2
   * - wire length
     - 206,690 um
     - 206,693 um
   * - power
     - 52.0 mW
     - 52.01 mW
   * - static IR drop, VDD
     - 0.308%
     - 0.308%
   * - synthesized cells
     - 25,759
     - 25,759

The figures are recorded in ``runs/signoff.csv``. ``TARGETS_LEVELS=hzm_bank
check/targets.sh`` on the same build passed all six of its targets: clock
skew 57.6 ps over 5,324 registers, SLVT 19.6% of 26,879 cells, drop at the
named workload 0.318% against 0.4%, starting utilization 53.0%.

.. image:: hzm_bank_final.png

Early views for the top
-----------------------

The top's stages up to its detailed route read views written from the
partition's tree stage (``build/hzm_bank/early``), so the top starts once the
partition has its tree, 8 min after synthesis. Their clock latency at SS is
205.0 ps to 294.7 ps (min and max clock tree path), against 200.2 ps to
288.4 ps in the routed partition's views, and 122.2 ps to 176.1 ps against
119.9 ps to 172.3 ps at FF.

The first comparison of the two layout views failed in ``check/same_views.sh``:
``write_abstract_lef -bloat_occupied_layers`` gives every occupied layer one
box around the block's shapes, which ended at x = 144.456 um on the tree
stage and at 144.467 um once routed and filled. Widening every box to the
die made the views equal, but the top's global route then overflowed by 125
and stopped (GRT-0232): its nets from the north channel to the south channel
cross the partitions on M3 and M5 in the strips that the partition leaves
free at its west and east edges, and over the first partition they had no
track left (``net12659`` at x = 25.7 um, capacity 0). The abstract now sets
every box to the outline less 0.72 um at the west and east edges, and stops
if the block's own box enters that margin. Both views then read
``RECT 0.72 0 144.54 71.28`` on every occupied layer and are equal.

Top
---

The top was rebuilt from its floorplan on these views (8 threads a stage,
flow of the commit that adds this paragraph). Its lines up to the global
route:

::

   4_cts SS setup WNS 7.2 ps hold WNS 16.6 ps
   4_cts FF setup WNS 211.4 ps hold WNS 6.0 ps
   Total          4477409       1101869           24.61%             0 /  0 /  0
   5_1_routed SS setup WNS -53.4 ps hold WNS 10.5 ps
   mend_hold: 297 delay cells named mend_route_*
   5_1_global_route SS setup WNS -29.0 ps hold WNS 16.9 ps
   5_1_global_route FF setup WNS 142.8 ps hold WNS -5.9 ps
   5_1_global_route setup TNS -29.0 ps hold TNS -7.2 ps

The global route ended without overflow, with one setup endpoint and two FF
hold endpoints open for the ECO stage. Stage times: floorplan, grid and scan flops 204 s,
placement to its gate 220 s, clock tree 227 s and its repair 782 s, global
route 760 s.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The routed top read -43.4 ps of setup at SS (TNS -448.9 ps) and -36.5 ps of
hold at FF (TNS -2,890.7 ps) on the routed partition's views. Its ECO split
43 nets whose extracted slew passed 250 ps (worst ``net11896``, 102 loads,
419.9 ps) with 229 buffers, swapped 196 cells to faster flavors and mended
hold with 184 delay cells:

::

   5_3_swapped SS setup WNS 4.5 ps hold WNS 9.5 ps
   5_3_mended FF setup WNS 178.3 ps hold WNS -1.7 ps
   5_3_fine FF setup WNS 178.3 ps hold WNS 0.0 ps
   eco: 196 flavor swaps, 414 cells added, 638 nets to reroute
   eco: first pass 2318 violations, 836 s
   eco: pass 3 0 violations, 1588 s
   eco: no violation on rewired nets, 0 between unchanged nets

Three attempts stopped before the stage's end. In the first two, the tuning
step searched the paths through each of the 184 delay cells afresh with a
margin of 25 ps, and had not ended after 15 and 10 minutes; the top now tunes
only cells on a failing setup path. In the third, the route ended clean, but
the second session that checks the saved layout around the changed nets
(18 GB) ran beside the stage's own (30 GB), and the kernel stopped the stage
for want of memory. That check is now a stage of its own,
``flow/scripts/eco_check.tcl``, which runs once the ECO session has ended.

The fourth attempt ended (1,709 s, its check stage 165 s):

::

   5_3_eco SS setup WNS 3.8 ps hold WNS 9.3 ps
   5_3_eco FF setup WNS 178.3 ps hold WNS -0.1 ps
   5_3_eco setup TNS 0.0 ps hold TNS -0.1 ps
   eco_check: 731 markers around the 638 changed nets, 18 of them on a rewired net
   6_final SS setup WNS 3.8 ps hold WNS 9.3 ps
   6_final FF setup WNS 178.3 ps hold WNS -0.1 ps

One FF hold endpoint stays 0.1 ps short in the flow's own timing, and the
check's 18 markers on rewired nets are left to sign-off's DRC. On the final
netlists ``check/scan_shift.sh`` shifted all 28 chains (216 s) and
``check/reset_sim.sh`` passed both levels (20 s).

.. image:: hzm_top_final.png

At the die's full width a pixel spans a third of a micron, and the top
region's cells merge into one grey field. The flow therefore also draws the
top region from x = 290 um to 526 um at a larger scale: the second and third
partitions' edges, the two staging memories, the top region's cells and the
channel rows along both long edges.

.. image:: hzm_top_region.png

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/hzm_top.toml --record -j 8`` on the final database of
this build (30 min):

::

   FAIL  slack        51 of 54 items passed
   fail hold/func/FF: -0.003018 ns (at least 0), u_bank3/lb_data[56] to g_bank[3].u_port/line_data[56]$_DFF_P_/D; 20 of 23385 endpoints miss
   fail hold/shift/TT: -0.004406 ns (at least 0), axi_bresp[1] to u_axi_wr/response_error$_DFF_P_/D; 4 of 23399 endpoints miss
   fail hold/shift/FF: -0.010915 ns (at least 0), axi_bresp[1] to u_axi_wr/response_error$_DFF_P_/D; 66 of 23399 endpoints miss
   FAIL  clocks       18 of 21 items passed
   fail slew/func/TT: 129.73 ps (at most 60), u_pm_ctrl/u_sync_clock/first$_DFF_P_/CLK; 2 of 11059 pins over
   SIGNOFF FAIL hzm_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - build of e036e4d (old outline)
     - this build
   * - setup WNS, SS
     - -116.0 ps
     - +3.8 ps, every mode
   * - hold WNS
     - -66.7 ps at SS
     - -10.9 ps (shift, FF), -3.0 ps (func, FF)
   * - slew over 320 ps
     - 699 pins, worst 812 ps
     - none (electrical passes)
   * - clock-pin slew at TT
     - 114.4 ps on 37 pins
     - 129.7 ps on 2 pins
   * - rtl
     - 381 of 448 outputs differ
     - passes
   * - static IR drop, worst supply
     - 3.265%
     - 1.409%
   * - drop at the named workload (``check/targets.sh``)
     - 3.705%
     - 1.592%
   * - die
     - 951.48 x 80.46 um
     - 815.94 x 91.26 um, 74,463 um2, 8.94:1
   * - synthesized cells
     - 42,574
     - 42,482
   * - cell area
     -
     - 7,766.4 um2
   * - power
     -
     - 241.9 mW

DRC, LVS, routing, electrical, ir, rtl, gatesim, crossings, bench, mutants
and the rest pass. The hold misses in shift mode sit on AXI input ports,
whose shift-mode budget the flow's ECO does not time: it mends hold on the
flow's constraints. The clock-slew miss is on the two flops of the power
controller's clock synchronizer, which the tree stage hangs on the trunk net
of the third partition's clock gate.

Project checks on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``check/power_sim.sh``: PASS, 2 runs, 5,864 results, 0 failures (314 s).
* ``check/scan_shift.sh``: PASS, 28 chains (216 s).
* ``check/reset_sim.sh``: PASS, 2 of 2 levels (20 s).
* ``check/flat_timing.sh``: FAIL in 4 of 6 runs (502 s):

  ::

     mode      corner setup WNS, TNS (ps)    hold WNS, TNS (ps)
     func      SS     -25.8, -503.7          9.3, 0.0
     func      FF     175.5, 0.0             -9.4, -258.0
     bank_off  SS     -25.8, -503.7          9.3, 0.0
     bank_off  FF     175.5, 0.0             0.5, 0.0
     shift     SS     899.8, 0.0             9.3, 0.0
     shift     FF     944.8, 0.0             -9.4, -258.0

  The setup miss is ``axi_rdata[242]`` into ``u_axi_rd/response_data[242]``:
  the port's budget counts from a partition register's clock, which lies
  705 ps deep in the flat tree, and the path carries two hold delay cells
  (128.7 and 132.1 ps). The hold miss is ``u_bank3/u_evict/lb_data[56]`` to
  ``g_bank[3].u_port/line_data[56]``.
* ``TARGETS_LEVELS=hzm_top check/targets.sh``: FAIL on 2 of 8 (43 s). It
  passes starting utilization (50.2% of the top region), channel width
  (9.99 um), SLVT share (19.9%), clock tree (skew 334.4 ps over 11,036
  registers) and the drop at the named workload (1.592% against 2.0%). It
  fails clock alignment (the partitions' registers +80.7 to +97.8 ps after
  the top's mean, limit 50 ps, the four within 17.1 ps of each other) and
  upf (the isolation control ``g_bank[N].u_port/clamp_pass`` is on no signal
  net of the final database).

Channel use
~~~~~~~~~~~

``make groute-top`` on this build's global route (``build/hzm_top/5_1_channels.txt``):

::

   channel                       cut_x     M2     M4     M6   tracks  use_all use_M4M6
   u_bank0 north                  82.5    109     84     17    607    34.6%    28.5%
   u_bank0 south                  77.5     58     72     28    606    26.1%    28.2%
   u_bank1 north                 230.9    122    117     38    607    45.6%    43.7%
   u_bank1 south                 230.9    130    116     54    606    49.5%    48.0%
   u_bank2 north                 579.9    116     91     28    607    38.7%    33.5%
   u_bank2 south                 584.9    116    125     61    606    49.8%    52.5%
   u_bank3 north                 713.1     82     61      6    607    24.5%    18.9%
   u_bank3 south                 738.1     55     80     21    606    25.7%    28.5%
   congestion markers: 0
