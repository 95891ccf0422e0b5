Release build
=============

This is the build that the release figures come from. ``make -j2 signoff``
was started at 05:26 on 2026-12-23 from a checkout of commit 56fe7ae with an
empty build folder. It stopped twice in the top's global route stage and
three times in the top's ECO stage. Each stop was fixed in the flow,
committed, and the build went on from the stage that had changed, with every
finished stage kept; its first run through sign-off failed one check, which
was fixed in the ECO in the same way. The figures at the end come from the
flow of commit 8c89cbf, which the build reached in the end.

Changes ahead of the build
--------------------------

Port hold margin in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the build of commit 85fe1e5 failed in ``shift`` at FF by
-2.5 ps on five AXI inputs into ``u_axi_rd``, where sign-off read +10.8 ps.
The flat run takes the port budgets' reference register at the mean arrival
over both levels' registers (``u_addr/first_tiles[66]``, clocked at
538.8 ps at FF), sign-off over the top's registers alone
(``u_axi_rd/response_data[254]``, 552.1 ps). The reference therefore lies
13.3 ps earlier in the flat run, and every input's hold path loses that
much. The ECO now sets 8 ps more hold uncertainty on the clock pins of the
registers that a data input reaches within twice that margin
(``ECO_PORT_HOLD_MARGIN`` in the top's ECO environment), on top of the
12 ps that every register gets while the delay cells are placed and tuned.
The scan enable and ``test_mode`` are left out. In a trial on the routed
database of that build, the setting reached 331 registers and moved the
ECO's reading of ``axi_rvalid`` into ``u_axi_rd/response_valid`` from
-0.3 ps to -8.3 ps, and back once it was unset. That trial found the
registers by a hold search from the data inputs. In the build's ECO stage,
before any delay cell, the same search had not ended after 20 minutes (the
stage's log stood still after ``eco: hold uncertainty 20 ps while mending``),
so the stage was stopped and the search now runs over every endpoint and
keeps those whose worst hold path starts at a data input. On the routed top
of the build of commit 85fe1e5 it took 14 s and found 307 endpoints.

The next ECO run set the margin on 264 registers and ended its mending at
+4.8 ps of setup at SS, but read -25.0 ps once the margin was taken off:

::

   5_3_checked SS setup WNS 4.8 ps hold WNS 10.9 ps
   5_3_fine_without_margin SS setup WNS -25.0 ps hold WNS 22.9 ps
   5_3_fine_without_margin setup TNS -2513.1 ps hold TNS 0.0 ps

In OpenSTA a clock pin's own uncertainty replaces its clock's for setup as
well as hold, so the pins with only a hold value had lost the clock's 30 ps
of setup uncertainty, and the delay cells on the AXI inputs were sized
against 30 ps of setup slack that was not there. A trial on one AXI input
register of the build of commit 85fe1e5 read +35.2 ps of setup with the hold
value alone, +5.2 ps with the setup value set beside it, as without either.
The ECO now sets both, and that run was stopped before its route.

Obstruction of the top's LEF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract script left a margin of 0.72 um free of obstruction at the
west and east edges of every LEF. The margin is routing space for the top's
nets beside each partition, but the top is the block that the chip
receives, and its own wires run to its edges. The top's LEF now obstructs
its whole outline; a trial on the final database of the build of commit
85fe1e5 wrote 15 boxes of 0 0 815.94 91.26.

Stops in the top's global route
-------------------------------

First stop: router error in slew repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   5_1_routed SS setup WNS -29.4 ps hold WNS 2.5 ps
   [ERROR GRT-0183] Net net14856: heap underflow during 3D maze routing.
   Error: route_global.tcl, 38 GRT-0183

The stage's first ``repair_design`` on the global route's wires had split
``net11940``, which runs from ``load_slew11948`` in the south channel
(x = 739.6 um) to the scan enable buffer ``scan_enable_18_2`` in the north
channel, over the fourth partition. Its route goes round the partition, and
the new buffer ``wire14865`` stood at x = 680.1 um in the south channel. The
incremental router then stopped on the net from that buffer to the north
channel. The resize stage's repair builds the scan enable trunk without
regard to the partitions, and the placement of the build of commit 85fe1e5
had the same four crossing nets, which that build's route had handled. The
global route stage now keeps every net of the scan enable tree out of
``repair_design`` and ``repair_timing`` (dont-touch), since the scan enable
is constant outside shift and shift runs at 100 MHz. The routed ECO splits
any net whose routed slew is still too slow.

Second stop: dont-touch nets in hold mending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_enable_2_0_net

``mend_hold`` connects its delay cells to the endpoint's net, and a scan
enable pin needed one. The stage now releases the tree before hold mending
and holds it again for the last slew repair.

Partition stages run again
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed global route script ran the partition's stage again. Its log and
route guides were the same as the first run's, and so were the detailed
route's pass counts, but neither database came out byte for byte the same,
so every later stage of the partition ran again on content that the flow
could not tell apart from the first. The hash on the stages' inputs stops a
chain only when a database repeats exactly, which OpenROAD's databases do
not always do.

Stop in the top's ECO route
---------------------------

With the setup value set beside the hold margin, the ECO ended its mending
with setup kept and hold met without the margin:

::

   eco: hold uncertainty 28 ps while mending on 264 registers behind the data inputs
   5_3_checked SS setup WNS 4.8 ps hold WNS 10.9 ps
   5_3_checked FF setup WNS 182.0 ps hold WNS -8.8 ps
   5_3_fine_without_margin SS setup WNS 4.8 ps hold WNS 22.9 ps
   5_3_fine_without_margin FF setup WNS 182.0 ps hold WNS 11.2 ps
   eco: 90 flavor swaps, 1539 cells added, 2719 nets to reroute
   [ERROR DRT-1231] Pin u_rob/done\[60\]\[0\]$_SDFFE_PP1P_/SE does not have access point

The -8.8 ps under the margin lies on registers that carry the port margin,
so those endpoints stand at about +11 ps in the SDC's own terms, which
would leave flat timing about 2 ps short again: their functional setup at SS
(about 13 ps on the AXI read data) does not leave room for more delay.

The route then stopped on a scan enable pin of the reorder buffer. Holding
the scan enable tree out of the global route's repair leaves its slow nets
to the ECO, which split 137 nets with 390 buffers (against 31 nets in the
build of commit 85fe1e5), and the new buffers crowd the pins beside them.
The ECO now catches the error in the route's first sweep, frees the nets of
that pin's cell with their guides, and starts the route again. A first
version caught it only around the router's set-up and did not see it, since
the router finds pin access in its first sweep. The second version ran:

::

   eco: u_rob/done\[60\]\[0\]$_SDFFE_PP1P_/SE has no access point, routing u_rob/_01316_ u_rob/_02360_ u_rob/_00896_ again
   [ERROR DRT-1231] Pin u_rob/done\[60\]\[0\]$_SDFFE_PP1P_/SE does not have access point
   eco: u_rob/done\[60\]\[0\]$_SDFFE_PP1P_/SE has no access point and no held net on its cell

Freeing the cell's other nets did not give the pin an access point, so the
cause lies in the cells placed beside it, not in held wires.

Fix of the ECO route stop
-------------------------

Two changes went into the flow of commit 4874336, and the top ran again from
its global route:

* The global route stage holds only the scan enable nets that cross a
  partition (pins both north and south of the partitions) out of repair.
  Four of the tree's 166 nets are held (``scan_en``, ``net11940``,
  ``net11944``, ``net11954``); the rest are repaired with the other nets.
* Each new cell of the ECO keeps one free site on either side of it when
  the ECO legalizes it beside the locked old cells, so that no split buffer
  or delay cell abuts a register's pins.

The global route stage ended as before (SS +6.0 ps, FF hold -18.6 ps, no
overflow) with no router error. The ECO still split 119 nets with 275
buffers, since the scan enable tree's leaf nets, of about 100 loads each,
read 253 to 385 ps on their routed wires where the global route's estimate
had them under the repair's bar, but its route found an access point on
every pin:

::

   eco: 113 flavor swaps, 1461 cells added, 2666 nets to reroute
   eco: first pass 7880 violations, 953 s
   eco: pass 5 0 violations, 1725 s
   eco: no violation on rewired nets, 0 between unchanged nets

That stage stopped just after its route on a script fault: the search for
the registers behind the data inputs reused the variable that holds the
stage's start time (``can't use non-numeric string as operand of "-"``),
a path that no ECO had reached since the search was added. The variable was
renamed (commit 068d53d) and the stage ran again with the same route.

First sign-off of the top
-------------------------

The build of commit 068d53d went through ``make -j2 signoff
SIGNOFF_ARGS=--record``. The ECO's own figures after the flavor tune were
SS setup +5.4 ps, SS hold +20.2 ps and FF hold +11.3 ps. The partition gave
SIGNOFF PASS (28 passed), the top SIGNOFF FAIL on one check:

::

   SIGNOFF PASS hzm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hzm_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record
   slew/func/SS: 4 pins over; worst clamp_enable_3_north/A 0.4361 ns (at most 0.32), scan_enable_5_2/A 0.4269 ns (at most 0.32)

   clamp_enable_3_north/A   0.320000    0.436129   -0.116129 (VIOLATED)
   scan_enable_5_2/A        0.320000    0.426915   -0.106915 (VIOLATED)
   scan_enable_18_2/A       0.320000    0.377432   -0.057432 (VIOLATED)
   scan_enable_14_2/A       0.320000    0.341968   -0.021968 (VIOLATED)

Every other check of the top passed, among them slack (setup +7.9 ps at SS,
hold +11.5 ps at FF in every mode), clocks (37.1 ps of clock-pin slew at
TT, port skew 38.3 ps at SS against 50) and IR (VDD 1.415%, VDD_HZ 1.103%,
VSS 1.118%). The project's checks all passed on that build: scan shift
(28 chains), reset, the power sequence (2 runs, 5,864 results), targets
(clock alignment +5.8 to +8.6 ps, IR scaled to the named workload 1.599%)
and flat timing in all six runs (func SS setup +11.6 ps, FF hold +2.9 ps,
shift FF hold +2.9 ps, inside the third partition's miss tracker), the
first time flat timing has passed in full. On the build of commit 85fe1e5 it
had failed by -2.5 ps at FF in ``shift`` on five AXI inputs, which the ECO's
port hold margin was set for; none of the five worst hold paths of this
run's ``shift`` at FF starts at an input.

The four pins over the slew limit are the far loads of four of the twelve
signal nets that run from one channel round a partition to the other. The
three scan enable nets are the ones the global route now holds; their ECO
split put one buffer at the load, which leaves the long wire on the driver.
The fourth partition's clamp enable ``net9603`` runs from a placement
buffer in the south channel (x = 745.6 um) to the clamp enable buffers of
both channels; the ECO set its split buffer midway between the pins,
inside the partition, and the legalizer took it back to the south channel
(``split_eco_194`` at y = 7.0 um), so 75 um of wire round the partition
stayed on one driver.

The ECO now splits such a net by side (commit 8c89cbf): the loads in the
channel across a partition from the driver get a buffer of their own in the
nearest space between the partitions (the two 8 um gaps or the top region),
at the partitions' mid height, and the loads on the driver's side are split
as before. The partitions and passages are read from the database. The top
ran again from its ECO with that change.

Release sign-off
----------------

The ECO of the flow of commit 8c89cbf found six such nets and gave each far
load its own buffer in a passage:

::

   eco: 1 loads of net11944 across a partition from its driver, buffered in the passage at x = 516.36 um
   eco: 1 loads of net11954 across a partition from its driver, buffered in the passage at x = 299.62 um
   eco: 1 loads of net11940 across a partition from its driver, buffered in the passage at x = 669.57 um
   eco: 1 loads of net9788 across a partition from its driver, buffered in the passage at x = 146.26 um
   eco: 1 loads of net9603 across a partition from its driver, buffered in the passage at x = 669.57 um
   eco: 119 nets split with 278 buffers
   eco: pass 5 0 violations, 1746 s
   5_3_tuned SS setup WNS 5.2 ps hold WNS 20.1 ps
   5_3_tuned FF setup WNS 183.2 ps hold WNS 11.0 ps

A sixth, ``u_axi_wr/u_w/_0083_``, runs from the south to the north of the
top region, where the passage is the region itself, so its buffer stands
midway as before. The partition's ECO ran again on the changed script, and
its final database and views came out unchanged, so its sign-off of 15:10
stands. ``make -j2 signoff SIGNOFF_ARGS=--record`` then ended with:

::

   SIGNOFF PASS hzm_top: 30 passed; not applicable: frozen, antenna, faults, record
   PASS 28 chains
   PASS 2 of 2 levels, no unknown control output after reset
   PASS power_sim gates: 2 runs, 5864 results checked, 0 failures (per run: power=0 resets=0), 200 s
   flat_timing PASS: 6 runs, 537 s
   targets PASS: hzm_bank hzm_top, 79 s
   make signoff: every level and check passed

``signoff run --release`` on each level then gave:

::

   SIGNOFF PASS hzm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hzm_top: 31 passed; not applicable: frozen, antenna, faults

.. table:: Figures of the top before and after the passage buffers

   ==============================  ==================  ==================
   Figure                          commit 068d53d      commit 8c89cbf
   ==============================  ==================  ==================
   verdict                         FAIL (electrical)   PASS
   worst slew                      436.1 ps            280.7 ps
   pins over 320 ps at SS          4                   0
   setup WNS, SS                   +7.9 ps             +6.3 ps
   hold WNS, FF                    +11.5 ps            +11.5 ps
   clock-pin slew, TT              37.1 ps             37.1 ps
   IR drop, VDD                    1.415%              1.414%
   cell area                       7,921.5 um2         7,921.9 um2
   flat timing                     6 of 6 pass         6 of 6 pass
   ==============================  ==================  ==================

The IR drop maps of the release sign-off, scaled to the named workload, are
``ir_hzm_top_VDD.png``, ``ir_hzm_top_VDD_HZ.png``, ``ir_hzm_top_VSS.png``,
``ir_hzm_bank_VDD.png`` and ``ir_hzm_bank_VSS.png`` beside this record.

.. image:: ir_hzm_top_VDD.png

Stage times
-----------

Wall times from ``build/flow_runs.txt``, 7 threads a partition stage and 8
a top stage (14 in the top's detailed route), with the two levels side by
side under ``make -j2`` up to the partition's views. The partition's
detailed route ran beside the top's placement and tree stages and took
3,003 s there; run again alone, with the same result, it took 2,573 s.

.. table:: Stage wall times of the release build (s)

   ====================  ===========================  ==================
   Stage                 Partition                    Top
   ====================  ===========================  ==================
   synthesis             46                           137
   floorplan and grid    26                           208
   scan, placement       135                          229
   clock tree            24                           307
   clock tree repair     67                           1,014
   global route          146 to 174                   701 to 708
   detailed route        2,573 to 3,003               1,245 to 1,301
   ECO                   450 to 568                   1,829 to 1,860
   ECO check and tune    90 to 118                    279 to 284
   final and GDS         43 to 44                     108 to 111
   views (three)         51 to 54                     
   sign-off              434 to 536                   1,583 to 1,647
   ====================  ===========================  ==================

The project's checks took 282 s (scan shift), 18 s (reset), 222 s (power
sequence), 537 s (flat timing) and 79 s (targets).

From an empty build folder to the partition's views took 74 minutes
(05:26 to 06:40). Along the chain that ``make -j2 signoff`` runs (the
partition up to its views, then the top's detailed route, ECO, final stages,
sign-off and the checks), the stage times above add up to about three hours.

Open
----

* No uninterrupted ``make signoff`` has run from an empty build folder with
  the flow of commit 8c89cbf. The figures above come from the release build,
  which ran on from each stop with its finished stages kept.
* Every change to a script that both levels share runs the partition's
  stages again, and their databases do not repeat byte for byte, so the
  partition's later stages ran again each time. Its figures did not change.
* The ECO splits 119 nets of the top, mostly scan enable leaves of about 100
  loads whose routed slew passes its bar of 250 ps.
