Top first full pass
===================

This pass takes ``hzm_top`` from a new floorplan to its layout and its
sign-off run, on the views of the routed partition (build of commit
134ec3b, signed off in ``bank_reroute.rst``). Figures are at SS with 5%
derates and 30 ps of setup uncertainty, from the flow's own reports, unless
a line says otherwise.

Floorplan
---------

The previous global route overflowed 1,912 times, 1,529 of them over the
west staging memory, where both AXI units spread to either side of it
(``top_route.rst``). The two memories now stand 100 um apart instead of
48.6 um (x = 392.5 to 425.7 um and 525.7 to 559.0 um, pins facing the
column between them). The 336 AXI read ports sit on the south edge below
the west half of that column and the 370 write ports below its east half,
each beside its unit's memory.

Clock tree
----------

The stage balances the top's registers against the partitions' flops by a
chain of buffers ahead of the top's tree. It put that chain only on the
root loads that are not on a partition clock gate's path. The gates' long
wires had been buffered first, and one of those wire buffers also fed the
tree of the top's own clock gates, so that tree got no chain. The top's
gated registers were then clocked about 250 ps ahead of the ungated ones,
and their clock gates about 430 ps ahead::

                 378.9   clock network delay  u_axi_rd/_14771_/CLK (ICGx1)
                 808.7   clock network delay  u_pm_ctrl/u_sync_reset/q/CLK
                -278.4   slack (VIOLATED)

Every load that branches off a partition's path now gets the chain. On the
same placement, before repair, the setup misses at SS fell from 2,412
endpoints (1,109 of them below -100 ps) to 537, and the worst hold from
-322.5 to -200.8 ps. The means are now within 16 ps::

  top flops 593.2 ps, partition flops 702.7 ps (insertion 280.1 ps), 0 buffers added
  top flops 686.6 ps, partition flops 702.5 ps (insertion 280.1 ps), 8 buffers added
  core tree 510.3 ps deep, pm_clk tree 82.6 ps, 17 buffers added after the pm_clk mux

Repair after the tree
---------------------

Hold repair stopped at its cap of 4% of the cells (RSZ-0060), and the
delay cells mended the rest::

  mend_hold: 3032 delay cells
  4_cts SS setup WNS -167.8 ps hold WNS 1.6 ps
  4_cts FF setup WNS 16.6 ps hold WNS -0.0 ps
  4_cts setup TNS -2380.6 ps hold TNS -0.0 ps

Setup repair stopped gaining at -167.951 ps on ``u_bank3/req_min[20]``.
The last stage of that path is a CKINVDCx20 that drives about 300 um of
wire (96 fF) into the partition's input with no repeater, and the pin sees
1.9 ns of transition::

     1   96.0   77.3  109.7 1009.0 ^ g_bank[3].u_port/_303_/Y (CKINVDCx20_ASAP7_75t_SL)
              1914.4  634.3 1643.2 ^ u_bank3/req_min[20] (hzm_bank)

The partition's timing view gives its pins no transition limit, so repair
sees no slew violation there, and the SDC sets none. The next run sets the
cells' limit of 320 ps on the whole design.

Global route
------------

The global route (30 congestion iterations, 44 min 36 s) ended with 194
overflows, against 1,912 in the previous floorplan. They lie in the middle
of the top region (x = 450 to 550 um), one or two tracks over in each
place::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              819191        439181           53.61%             2 /  0 / 22
  M3             1095173        352085           32.15%             0 /  3 / 35
  M4              847720        427802           50.47%             3 /  0 / 54
  M5              841038        130382           15.50%             0 /  2 / 19
  M6              564140        261415           46.34%             2 /  0 / 40
  M7              573552          8884            1.55%             0 /  2 / 24
  Total          4740814       1619749           34.17%             7 /  7 / 194

On the global route's wires, timing fell far below the tree's figures::

  5_1_routed SS setup WNS -781.4 ps hold WNS -179.6 ps
  5_1_routed FF setup WNS -589.8 ps hold WNS -165.0 ps
  5_1_routed setup TNS -114331.1 ps hold TNS -77701.3 ps

A setup miss of 590 ps at FF points to unbuffered long wires like the one
above, and the hold miss to a clock tree whose routed wires differ from
their estimate. Repair on the global route had run for over 50 minutes
without ending in the previous run. From this starting point it could not
end in the time left, so it was stopped after eight minutes in its first
slew repair. The database of the tree stage with the guides that this
global route wrote before its repair (``make guides-top``,
``flow/scripts/route_guides.tcl``) went to the detailed route. The layout
of this pass therefore carries no repair after the tree, and its timing is
expected to miss by several hundred picoseconds.

Detailed route
--------------

The detailed route ran on 8 threads. Its passes
so far, with the router's own counts::

  pass 0   38,980 violations   43 min 35 s, peak memory 28.8 GB
  pass 1    9,383 violations
  pass 2    8,263 violations
  pass 3    3,648 violations
  pass 4    3,233 violations
  pass 5    3,062 violations

After pass 3, most of the violations are end-of-line keep-out, shorts and
cut spacing on M2 to M5::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    148      0    169      0     16      0     16      0
  EOL                  0     52      0    104      0     96      0     53      0      8      0      7
  Metal Spacing        0     37      0    161      0     58      0     48      0      9      0      8
  Short                0    212     27    322      8    260     20    137      3     32      1      1
  eolKeepOut           0    225      0    340      0    608      0    326      0     78      0     21

The partition's route fell from 13,385 to 45 violations in its first four
passes. The top's fell by about 5% a pass after its fourth, at about ten
minutes a pass, and it was stopped in its seventh pass at 2,955 violations,
since at that rate it could not end within the time of the run. By then the
flow had moved on to the clamp changes below, so this pass ends without a
layout, GDS or sign-off run.

Next build
----------

Commits eabec7c to 7bafee1 register the clamp control beside each bank, fix
each clamp, each clamp control register and its gate in the channel beside
the partition's pins, set the cells' 320 ps transition limit on the whole
design and count the delay cell's real delay in the hold mending. A trial
build of that flow, run stage by stage outside make on 6 threads, gave::

  placement, ideal clocks    setup WNS -35.4 ps (+12.1 ps between registers), hold +12.5 ps
  clock tree                 worst slack max -20.7 ps, min -301.4 ps
  repair after the tree      SS setup WNS -62.0 ps, hold +1.5 ps; FF hold -0.6 ps; 224 delay cells

against -167.8 ps and 3,032 delay cells in this pass. The power-intent check
of ``check/targets.sh`` found no partition output reaching more than its
clamp on an earlier trial placement. Two trials failed on the way and shaped
the flow. Under the transition limit, repair upsized 174 fixed clamps into
their neighbours (DPL-0033), so each clamp now has the room of an AND2x6.
The placer also put each clamp control gate near ``test_mode``'s port,
660 ps from its clamps, so the gate is now fixed beside its register.

Build of the clamp flow
-----------------------

The flow of commits eabec7c to 7bafee1 was first built outside make, stage
by stage, and its global route showed five faults, each fixed before the
build that make then ran:

.. list-table::
   :header-rows: 1

   * - Found on the trial's global route
     - Cause
     - Fix
   * - 212 overflows on ``scan_en`` and ``scan_in[10]``
     - the test ports sat in the south channel at the west edge, their loads in
       the north channel, and ``u_bank0`` fills the west edge between them
     - test and power-management ports share the north channel's west end
       (commit b24fb4e)
   * - about 55 overflows at the south edge, x = 477 to 484 um
     - the pin placer drew all 706 AXI ports into 19 um of the column
     - ports stand at least 0.144 um apart and fill about 59 um (b24fb4e)
   * - setup -376.8 ps from ``g_bank[0].u_port/clamp_control``
     - the scan swap rebuilt every flop as a new instance and dropped the
       fixed place of the clamp control registers, which the placer then put
       up to 400 um from their clamps
     - the swap keeps a fixed flop's place (commit 736c86f)
   * - hold -203.8 ps into ``u_axi_rd/fill_line``
     - its clock gate stood 53 um from its registers on the far side of the
       read staging memory, and the gate's output wire went 156 um round the
       memory, with 385 ps of transition
     - a top clock gate over 20 um from its registers' centre is moved there
       before the tree (736c86f, 112 gates)

Two more faults appeared in the first make build of those fixes, at its
clock tree, and stopped it there. With the test ports in the north-west
corner, timing-driven placement buffered the scan enable into a chain of 935
buffers, 117 deep, which took 7.3 ns from the port (setup -3,508.8 ps in the
flow's own shift timing). The resize stage now removes that tree and puts
one buffer at the centre of each 40 um square of its 11,260 loads, and
repair builds from there: 161 buffers, 18 deep, about 1 ns. The flow's SDC
also timed ``test_mode`` through a far bank's clamp gate and its scan output
clamp back to ``scan_out``, a 7 ns round trip inside 2 ns. ``test_mode`` is
held through a test and set by case analysis in every sign-off mode, so
place and route now leaves it untimed (commit ab978ac).

The same build's tree then showed the clamp paths themselves: with the clamp
control registers fixed at their clamps, the path from a far bank's clamp
control through its enable tree, which spans both channels of the bank, a
clamp and 300 um on to the bank port register in the top region, missed by
988.5 ps before repair, and repair after the tree swapped a clamp's inputs
and stopped on its kept input wire (ODB-0373). The 304 registers that the
clamps drive now stand in the channel beside their clamps, so that each of
their outputs has a whole cycle to reach the top region, and the clamps
lose the dont_touch marks that had kept them and their input wires from
repair, since a wire a few microns long needs no repeater (commits 2c3dc78
and 9b5340f). Marking the clamps themselves stopped repair in the same way when it
buffered the clamp enable (ODB-0370).

Build of commit 9b5340f
-----------------------

``make groute-top`` on 8 threads rebuilt the top from its grid stage with
these fixes. The scan enable's 11,260 loads fell into 31 squares, 80 clock
gates were moved to their registers, and 304 registers stand beside their
clamps. The tree and its repair gave::

  4_1_clock_tree SS setup WNS -157.1 ps hold WNS -445.4 ps
  4_1_clock_tree FF setup WNS 176.5 ps hold WNS -286.3 ps
  4_cts SS setup WNS -59.6 ps hold WNS -48.5 ps
  4_cts FF setup WNS 176.5 ps hold WNS -69.8 ps
  4_cts setup TNS -1746.6 ps hold TNS -2053.4 ps

Setup repair reached +10.1 ps with its 10 ps margin on the placement
estimate (207 cells resized, 20 buffers). Hold repair worked through 5,768
endpoints, mostly by resizing, and stopped short of its margin (RSZ-0064).
The delay cells then mended one endpoint and left 472, each with too little
setup slack for another cell. Most of these are scan links into the
registers now beside the clamps and the write data of the write unit's
staging memory. The registers beside the clamps are clocked late, about
893 ps against 379 ps at the partition's clock pin, since their leaves hang
on long wires from the top region, so the short path from a partition
output through its clamp misses hold there.

The global route of this build ended without overflow (30 iterations,
11 min), against 345 in the trial::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              819017        415712           50.76%             0 /  0 /  0
  M3             1095173        220523           20.14%             0 /  0 /  0
  M4              847720        379504           44.77%             0 /  0 /  0
  M5              841038         62277            7.40%             0 /  0 /  0
  M6              564140        211008           37.40%             0 /  0 /  0
  M7              573552          3587            0.63%             0 /  0 /  0

Timing on its wires fell far below the tree's figures::

  5_1_routed SS setup WNS -344.2 ps hold WNS -115.9 ps
  5_1_routed FF setup WNS 82.3 ps hold WNS -156.9 ps
  5_1_routed setup TNS -133332.0 ps hold TNS -34239.6 ps

Of the 375 endpoints below -100 ps, 320 are paths from the bank port
registers, now beside the clamps, to the reorder buffer in the top region's
north half. From ``u_bank0`` and ``u_bank3`` these run up to 600 um, mostly
on M2 and M4, within one cycle. The worst hold paths run from a partition
output through its clamp into the register beside it, which is clocked at
1,082 ps by a leaf on a long wire, 270 ps after the partition's own flops
launch. Repair at the global route had not ended its first ten setup
iterations after 5 minutes, from 2,448 endpoints at -195.5 ps after its
slew repair, and was stopped. As in the earlier pass, the detailed route
takes the guides that the global route wrote before repair (``make
guides-top``). One of the hold repair's delay cells after the tree stands
between a partition output and its clamp (``g_bank[2].u_port/u_clamp/
hold16744`` on ``lb_data[34]``), which the dont_touch marks had kept out,
so the power intent is broken in this build.
The check above found 267 of the 340 clamps fed through such a cell in the
tree stage's database.

Its detailed route (``make route-top`` on 8 threads, from the guides)
ended its first pass after 35 min 18 s with 23,754 violations, against
38,980 in the build of commit ca907d0, and 749,649 um of wire against
927,828 um. Most lie on M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   1458      0    219      0    139      0     10      0      3      0      0
  Metal Spacing       13    543      0   1149      0    259      0     19      0      9      0      2
  Recheck             27   3645      0   2593      0    874      0    166      0     46      0      3
  Short                0   2416     99    522     14    415     19     65     14    155      2      0
  eolKeepOut           0   6918      0    757      0    721      0     39      0      9      0      0

The second pass took 37 min 8 s and left 4,188 violations, against 9,383
in the earlier pass, at a peak of 27.2 GB.

The detailed route then fell to 192, 16, 2 and 2 violations and ended clean
in its seventh pass, after 1 h 46 min in all (cpu 12 h 55 min, peak
27.2 GB), with no antenna violation. The final stage's own extraction reads::

  6_final SS setup WNS -304.0 ps hold WNS -126.1 ps
  6_final FF setup WNS 109.8 ps hold WNS -132.5 ps
  6_final setup TNS -115712.9 ps hold TNS -22252.0 ps

This build carries no repair on its routed wires. Reading its own SPEF, the
final stage lost 1,001 nodes of the scan enable's region nets, which share
their names with their buffers (STA-1652), and the nodes of the clock muxes'
copies, whose flat names hold a slash (STA-1648, STA-1650).

Trial of the next flow
----------------------

Commit ecfe992 keeps the clamp input wires from repair again, has the top's
setup repair skip pin swaps, and clocks the 308 registers beside the clamps
through their own trunk from the partition clock gates' clock, with one
leaf for each channel and 40 um (12 leaves), outside the delay chains.
Commit e569908 names the scan enable's region nets apart from their
buffers. A trial of that flow from the grid stage, outside make on 6
threads with the same partition views, gave::

  4_1_clock_tree             worst slack max -130.1 ps, min -341.3 ps
  4_cts SS setup WNS 3.4 ps hold WNS 4.1 ps
  4_cts FF setup WNS 203.1 ps hold WNS -21.1 ps
  4_cts setup TNS 0.0 ps hold TNS -788.8 ps
  global route, no repair    SS setup -119.7 ps, hold -19.3 ps; FF hold -47.7 ps
                             setup TNS -3.43 ns, hold TNS -3.73 ns

Hold repair stopped at its buffer cap and 153 delay cells mended the rest.
Only 4 endpoints stay below -100 ps on the global route's wires, all from
the bank ports into ``u_flush``, against 375 in the build of commit 9b5340f,
and every clamp takes its partition output straight from the pin. The
registers beside the clamps now launch early, so the short paths from them
to registers nearby in the channels carry most of the remaining hold
misses.

Sign-off of the build of commit 9b5340f
---------------------------------------

.. image:: hzm_top_final.png


``signoff run signoff/hzm_top.toml`` ran whole on 8 threads on this build's
layout (55 min), whose faults above were known before it started. Its
lines::

  PASS  lock, size, design, bench (17 of 17), coverage (3 of 3), mutants (2 of 2), goals
  FAIL  antenna, placement, grid, macros, corners, lvs, routing, drc, sdc, constrained, exceptions
        each passes, and fails only on its stale pending row, since removed
  OPEN  levels       the partition's sign-off report predates the top's RTL changes
  OPEN  rtl, structure, crossings, equiv, power, ir      the final netlist does not read (below)
  OPEN  gatesim      12 of 13 items passed
  OPEN  parasitics   31 of 54,534 loaded nets have no or partial parasitics (the scan enable's region nets)
  OPEN  electrical   slew over 320 ps on 881 pins at SS, worst clone_1_u_pm_clock_mux/u_mux/A2 1.373 ns
  OPEN  slack        37 of 54 items passed

The verdict is SIGNOFF FAIL. The drc check ran the deck on 173 of the die's
864 windows and passed; 149,051 markers lie in 16 rules that stock blocks
break too and are not judged. Antenna found no violation, and LVS traced
the metal and vias to the cells' pins (the kit has no LVS deck). Every
check that reads the final netlist stopped on the scan enable's region
buffers, which share their names with their nets (Yosys: cannot add cell
``scan_enable_0_0`` because a signal with the same name was already
created). Commit e569908 renames the nets. The timing items that fail are:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - ``func`` SS
     - -0.315 (2,091 endpoints)
     - -0.098 (122)
     - clamp control to ``channel_valid``; ``u_bank2/lb_data[34]`` to ``line_data[34]``
   * - ``func`` TT
     - -0.032 (3)
     - -0.120 (258)
     -
   * - ``func`` FF
     - met
     - -0.135 (527)
     - ``u_bank2/lb_data[23]`` to ``line_data[23]``
   * - ``bank_off`` SS
     - -0.254 (2,083)
     - -0.074 (11)
     - ``u_axi_rd/response_id[1]`` to ``fill_line[1][140]``
   * - ``bank_off`` FF
     - met
     - -0.127 (300)
     - ``u_line_in`` to a ``line_data`` scan input
   * - ``shift`` SS
     - met
     - output hold -0.120 at ``pm_off_ack``
     -

Output setup misses by 24.4 ps at ``axi_wdata[172]`` in ``func`` and
``bank_off``. The clocks check fails on port skew (103.1 ps at SS against
50 ps on 427 of 1,561 port registers, worst ``u_req_in/skid_data[154]``,
and 504.4 ps against 500 ps in ``shift`` at ``u_pm_seq/off_ack``) and on
clock-pin slew (99.7 ps at TT against 60 ps on 7 of 11,093 pins, worst
``g_bank[1].u_port/bank_lb_credit``). The sdc, constrained and exceptions
checks pass.

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check/flat_timing.sh``
     - FAIL in all six runs. ``func`` SS setup -315.3 ps (TNS -135.8 ns),
       hold -112.0 ps; ``func`` FF hold -141.4 ps; ``bank_off`` SS setup
       -253.7 ps, hold -74.4 ps; ``bank_off`` FF hold -127.0 ps; ``shift``
       SS hold -137.0 ps, FF -141.4 ps; setup in ``shift`` is met. The
       worst hold paths run from ``u_bank2/u_evict`` to the bank port
       registers beside the clamps (1,259 s)
   * - ``check/targets.sh``
     - FAIL on ``upf`` (76 and 75 of 85 outputs of two partitions reach
       more than their clamp), ``clock_alignment`` (``u_bank0`` +144.2 ps
       and ``u_bank3`` +124.8 ps against 50 ps) and ``ir_scaled``, which
       needs the sign-off run's IR figure. Passed: utilization 50.3%,
       channel width 9.99 um, SLVT 18.3% of 54,090 cells, clock tree built
       (697.3 ps between the earliest and latest of 11,062 registers)
   * - ``check/scan_shift.sh``
     - FAIL: the partition's four chains pass, and the top's netlist does
       not compile in Icarus for the same name clash, so its 24 chains are
       counted as faults
   * - ``check/power_sim.sh``
     - FAIL: could not run, since Icarus could not compile the top's
       netlist for the same name clash
