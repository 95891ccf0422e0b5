Closure, fourth pass: the top's open classes
============================================

The build of ``closure_third_pass.rst`` left the top with five classes of
miss: hold at FF in ``func`` and in ``shift``, two clock pins over the slew
limit, the partitions' clock alignment, the isolation control names that
the targets check looks for, and flat timing. Each was traced in that
build's reports and databases, and the fixes below went into one rebuild
of the top from its clock tree stage. The partition's stages that read the
changed scripts were run again and gave the same databases.

Causes
------

Hold in shift on the AXI inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's shift mode times every data port against ``scan_clk`` with
-min 0, counted from the register at the mean clock arrival. Its worst path
(``build/signoff/hzm_top/timing/shift/FF/hold.rpt``):

::

   Startpoint: axi_bresp[1] (input port clocked by scan_clk)
   Endpoint: u_axi_wr/response_error$_DFF_P_
     0.5054 ^ u_axi_rd/id_busy[61]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     0.5789   data arrival time
     0.5783 ^ u_axi_wr/response_error$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080    0.5863   clock uncertainty

The reference register is clocked 73 ps ahead of the capture flop, and the
scan clock runs through six buffers of its own ahead of the clock mux, all
of it without pessimism removal against the reference pin. The flow's SDC
timed only the scan ports and the test controls on ``scan_clk``, so no
repair stage saw these paths. It now times every data input on
``scan_clk`` as well; its data outputs stay on ``clk`` alone, since the
resets reach some of them within a 1 ns bound that a 4 ns output delay would
break. The placement stages read the new SDC and gave byte-identical
databases (2_3 to 3_place, checked by MD5 in a scratch folder at 8 threads),
so the top was rebuilt from its clock tree.

Hold at FF in ``func``
~~~~~~~~~~~~~~~~~~~~~~

The ECO ended at -0.1 ps at FF in its own timing, sign-off read -3.0 ps, and
flat timing -9.4 ps on the same path, ``u_bank3/u_evict/lb_data[56]`` into
``g_bank[3].u_port/line_data[56]``. Flat timing sees the partition's own
clock tree, whose on-chip variation the timing view leaves out. The ECO now
adds a margin of 12 ps to the hold uncertainty while it mends and tunes
(``ECO_HOLD_MARGIN`` in the top's ECO environment).

Clock-pin slew
~~~~~~~~~~~~~~

The two flops of ``u_pm_ctrl/u_sync_clock`` stood at x = 423 um, where the
placer left them beside the power controller, and the tree stage hung them
on the trunk net of the third partition's clock gate at x = 588.6 um. The
trunk buffer drove 165 um of wire to them. The tree stage now moves them
beside that gate (x = 586.7 and 584.8 um) before it legalizes the tree.

Clock alignment
~~~~~~~~~~~~~~~

The tree stage balanced the top's registers to the partitions' flops at the
view's middle insertion, the mean of its shortest and longest clock tree
paths (249.9 ps at SS in the early view). The targets check measures the
routed partition's mean over its 5,324 flops instead, 284.7 ps, against
200.2 and 288.4 ps in the routed view: most flops lie near the longest
path. The stage also stopped adding buffers while the top was up to one
buffer (25 ps) short, and the routed top came out 38 ps faster than its
placement estimate. The stage now takes the view's longest path and rounds
to the nearest buffer.

Isolation control names
~~~~~~~~~~~~~~~~~~~~~~~

The net ``g_bank[N].u_port/clamp_pass`` held 86 pins after the floorplan and
three after the grid stage, which drives the clamps through the enable
buffers beside them. Timing-driven global placement then put a buffer on it
and the net lost its name (``net5029`` from ``g_bank[0].u_port/_435_``). The
final stage now traces each clamp enable trunk up through any buffers to its
driver and gives that driver's net the name again; it stops if it finds
fewer than eight trunks or the name on another net.

Rebuild of the top
------------------

Flow of commit 4ca5645 up to the third ECO attempt and of commit 85fe1e5
for the fourth, 8 threads a stage (14 in the detailed route). The top's synthesis and grid stage ran again on the new SDC
and gave the same netlist and grid; the stages from the clock tree on ran
again. The partition's tree, ECO and check stages ran again on the changed
shared scripts and gave the same databases (its tune stage below found no
path under its target).

Clock tree stage (``build/hzm_top/clock_tree.log``):

::

   top flops 500.6 ps, partition flops 802.7 ps (insertion 294.7 ps), 0 buffers added
   top flops 712.0 ps, partition flops 732.5 ps (insertion 294.7 ps), 12 buffers added
   top flops 734.7 ps, partition flops 732.5 ps (insertion 294.7 ps), 13 buffers added
   clocked u_pm_ctrl/u_sync_clock/first$_DFF_P_ from clkbuf_trunk_bank2_2_net, ... moved it to x = 586.71 um

Repair up to the global route:

::

   4_cts SS setup WNS -0.7 ps hold WNS -10.6 ps
   4_cts FF setup WNS 211.5 ps hold WNS -26.2 ps
   Total          4477408       1104883           24.68%             0 /  0 /  0
   mend_hold: 288 delay cells named mend_route_*
   5_1_global_route SS setup WNS -28.5 ps hold WNS 1.8 ps
   5_1_global_route FF setup WNS 142.6 ps hold WNS -18.9 ps

With the AXI inputs now timed on ``scan_clk`` as well, the tree stage's hold
repair started from 1,941 endpoints (worst -179.7 ps) where the last build's
had far fewer; the global route ended without overflow, as before. Stage
times: clock tree 296 s, its repair 855 s, global route 822 s, detailed
route 1,593 s (14 threads, clean).

ECO: three attempts
~~~~~~~~~~~~~~~~~~~

The first attempt with the 12 ps hold margin mended 743 endpoints, but left
76 of them, which ``mend_hold`` logged 457 times:

::

   mend_hold: 743 delay cells named mend_eco_*
   mend_hold: u_axi_rd/response_data[46]$_DFF_P_/D left, setup slack 59.6 ps
   5_3_fine FF setup WNS 181.8 ps hold WNS -22.0 ps
   5_3_fine_without_margin FF setup WNS 181.8 ps hold WNS -10.0 ps

``mend_hold`` keeps 50 ps of setup slack in reserve and counts 50 ps of late
delay for its smallest cell, so it leaves an endpoint with under 100 ps of
setup slack. Most of the 76 are AXI inputs into the read and write units,
whose shift-mode hold and functional setup leave 50 to 98 ps between them.
The ECO stage now gives each such endpoint the largest cell of a ladder
(HB3xp67_R, HB2xp67_R, HB1xp67_R, HB1xp67_L) whose late delay at SS, from the
kit's tables for a light load with the 5% derate, fits in its setup slack
less 5 ps; it reads the wires again and takes out each cell whose endpoint
fell under 5 ps of setup or did not gain hold. That attempt stopped after
its route: the stage's script was edited while it ran, and OpenROAD reads
a script as it goes (``invalid command name "readpasses"`` at its last
lines), so the stage failed and make deleted its database. Its cells and
slack before the route matched the second attempt's, below.

The second attempt:

::

   mend_checked: round 0 kept 27 of 75 cells
   mend_checked: round 1 kept 48 of 48 cells
   5_3_checked SS setup WNS 2.5 ps hold WNS 15.8 ps
   5_3_checked FF setup WNS 181.8 ps hold WNS -0.7 ps
   5_3_fine_without_margin SS setup WNS 2.5 ps hold WNS 27.8 ps
   5_3_fine_without_margin FF setup WNS 181.8 ps hold WNS 11.3 ps
   5_3_eco SS setup WNS -18.7 ps hold WNS 27.7 ps
   5_3_eco FF setup WNS 182.0 ps hold WNS 10.9 ps

The route cost 21.2 ps of setup on 27 AXI inputs. The worst,
``axi_rdata[181]`` into ``u_axi_rd/response_data[181]``, runs through two
HB4xp67_R of the tree stage's repair and the new ``mend_check_61``
(HB1xp67_R), which took 52.3 ps behind the 47.5 ps slope of the HB4xp67_R
before it, against the 32 ps counted. A new stage after the ECO's check,
``flow/scripts/eco_tune.tcl``, reads the routed database with its extracted
wires and speeds up every path under 5 ps of setup slack by threshold
flavor, which keeps every wire, with each swap's endpoint held to its hold
slack. Its first version, with a target of 0 ps, swapped 27 cells in one
round on the second attempt's database and gave +0.3 ps at SS with the FF
hold unchanged (10.9 ps); run again on that result with the 5 ps target, it
swapped 16 more and gave +5.7 ps. The trial wrote its database through a
link into the build folder, so the third attempt ran the whole ECO again
from the detailed route, with the tune stage in its chain.

Third attempt and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt repeated the second one's lines up to its route, and its
tune stage then read:

::

   5_3_routed SS setup WNS -18.7 ps hold WNS 27.7 ps
   eco_tune: round 0 swapped 43 cells, 0 undone for hold
   5_3_tuned SS setup WNS 5.7 ps hold WNS 27.7 ps
   5_3_tuned FF setup WNS 182.0 ps hold WNS 10.9 ps
   6_final SS setup WNS 5.7 ps hold WNS 27.7 ps
   6_final FF setup WNS 182.0 ps hold WNS 10.9 ps

``signoff run signoff/hzm_top.toml --record -j 8`` on its final database
(flow of commit 4ca5645):

::

   FAIL  electrical   13 of 19 items passed, 278 s
   fail slew/func/SS: 1 pins over; worst u_bank3/scan_in[2] 0.3542 ns (at most 0.32)
   FAIL  slack        54 of 55 items passed, 283 s
   fail pending/*: nothing fails under the pending row hzm_top:slack: remove the row
   FAIL  clocks       21 of 22 items passed, 1008 s
   fail pending/*: nothing fails under the pending row hzm_top:clocks: remove the row
   FAIL  record       0 of 1 items passed, 0 s
   fail pending/*: nothing fails under the pending row hzm_top:record: remove the row
   SIGNOFF FAIL hzm_top (not signed off): 27 passed; failed: slack, clocks, electrical, record

Every timing item passed in every mode and corner: setup +7.2 ps, hold
+8.4 ps, clock-pin slew at most 59.6 ps at TT (``g_bank[1].u_port/
line_data[63]``, limit 60), port skew at most 36.6 ps at SS (limit 50 ps).
The drop was 1.418% on VDD, 1.103% on VDD_HZ and 1.128% on VSS. The three
pending rows failed only because their misses are gone. The one electrical
miss is a single-load net: ``place10609`` (BUFx3, x = 560 um) drives the
fourth partition's ``scan_in[2]`` 111 um away on one wire. The ECO split only
nets of over 24 loads; it now also gives a net of up to 24 loads whose
extracted slew passes 250 ps one buffer midway between its driver and its
loads. The partition has no such net (checked on its routed database), so
its ECO stays as it was.

Flat timing on the same final netlists (``FLAT_JOBS=2 check/flat_timing.sh``,
785 s):

::

   mode      corner setup WNS, TNS (ps)    hold WNS, TNS (ps)
   func      SS     7.2, 0.0               17.9, 0.0
   func      FF     146.5, 0.0             2.9, 0.0
   bank_off  SS     7.2, 0.0               17.9, 0.0
   bank_off  FF     146.5, 0.0             2.9, 0.0
   shift     SS     899.0, 0.0             11.4, 0.0
   shift     FF     943.2, 0.0             -4.1, -30.5

Five runs pass, against two before; the ``func`` setup miss of -25.8 ps and
the hold miss of -9.4 ps out of the fourth partition are gone. The one miss
left is ``axi_rvalid`` into ``u_axi_rd/response_valid`` and four more AXI
inputs, -1.8 to -4.1 ps at FF in ``shift``. Flat timing takes the port
budget's reference register from the mean over both levels' registers, and
there it is a partition flop (``u_bank2/u_lookup/valid_bits[14]``) clocked
through the partition's own tree, which shares nothing with the capture
flop's path below the trunk; on the top's own view sign-off reads +8.4 ps.

Fourth attempt
~~~~~~~~~~~~~~

The ECO again from the detailed route, with the split of small nets
(``build/hzm_top/route_eco.log``, ``eco_tune.log``, ``final.log``):

::

   eco: 126 nets split with 354 buffers
   mend_hold: 744 delay cells named mend_eco_*
   mend_hold: 15 delay cells named mend_fine_*
   mend_checked: 75 delay cells named mend_check_*
   eco: 102 flavor swaps, 1188 cells added, 2124 nets to reroute
   eco: first pass 7315 violations, 1104 s
   eco: pass 3 0 violations, 1975 s
   5_3_eco SS setup WNS -18.9 ps hold WNS 29.1 ps
   5_3_eco FF setup WNS 182.3 ps hold WNS 10.4 ps
   eco_check: 801 markers around the 2124 changed nets, 39 of them on a rewired net
   eco_tune: round 0 swapped 45 cells, 0 undone for hold
   6_final SS setup WNS 5.2 ps hold WNS 29.1 ps
   6_final FF setup WNS 182.3 ps hold WNS 10.4 ps

Of the 126 nets, 76 have at most 24 loads. The final stage's slew report
lists no violator. Stage times: ECO 2,110 s, its check 193 s, tune 122 s,
final 106 s. The check's 39 markers on rewired nets are left to sign-off's
DRC, as before.

Flat timing on its final netlists (``FLAT_JOBS=2 check/flat_timing.sh``):

::

   mode      corner setup WNS, TNS (ps)    hold WNS, TNS (ps)
   func      SS     7.1, 0.0               17.9, 0.0
   func      FF     146.5, 0.0             2.9, 0.0
   bank_off  SS     7.1, 0.0               17.9, 0.0
   bank_off  FF     146.5, 0.0             2.9, 0.0
   shift     SS     899.2, 0.0             15.6, 0.0
   shift     FF     943.2, 0.0             -2.5, -11.2

The miss is again ``axi_rvalid`` into ``u_axi_rd/response_valid`` and four
AXI data inputs (-1.0 ps), in ``shift`` at FF. Here the reference register
is ``u_addr/first_tiles[66]``, clocked 538.8 ps after ``scan_clk`` at FF:
flat timing takes it at the mean over both levels' registers, which the
partitions' registers, up to 11.1 ps after the top's mean, move later than
the top's own mean that sign-off uses. The top's ECO leaves these inputs
10.4 ps of hold in its own view; a margin for the flat reference on the
ports is the next step. It stays open in ``signoff/pending``.

Sign-off of the fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hzm_top.toml --record -j 8`` on its final database:

::

   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        54 of 54 items passed, 254 s
   PASS  ir           3 of 3 items passed, 936 s
   FAIL  clocks       18 of 21 items passed, 998 s
   fail slew/func/TT: 60.004 ps (at most 60), g_bank[1].u_port/line_data[63]$_DFF_P_/CLK; 1 of 11059 pins over
   fail slew/bank_off/TT: 60.004 ps (at most 60), g_bank[1].u_port/line_data[63]$_DFF_P_/CLK; 1 of 11059 pins over
   fail slew/shift/TT: 60.004 ps (at most 60), g_bank[1].u_port/line_data[63]$_DFF_P_/CLK; 1 of 11059 pins over
   SIGNOFF FAIL hzm_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

Every check passes but one clock pin's slew. Setup is +7.1 ps and hold
+10.8 ps in every mode and corner; port skew at most 36.3 ps at SS (limit
50 ps); the drop 1.426% on VDD, 1.103% on VDD_HZ and 1.126% on VSS; DRC, LVS,
rtl, gatesim, mutants and the rest pass. Cell area 7,897.8 um2, wire
length 643,830 um, power 242.08 mW, 42,482 synthesized cells. The
figures were not recorded in ``runs/signoff.csv``, since the run fails.

The slew miss, 0.004 ps over, is the leaf of the second partition's north
channel column that clocks 67 registers: the flow's own timing reads 78.4 ps
at SS on all of them (59.6 ps at TT in the third attempt's sign-off). The
tree stage hangs the registers beside the clamps on one leaf per channel and
40 um column. It now cuts a column into leaves of at most 32 registers, in
equal runs along x (a check of the cut on 67 and 10 registers gave leaves of
23, 23 and 21, and one of 10). That change came after this build and has not
been built.

Project checks on these final netlists: ``check/scan_shift.sh`` PASS (28
chains), ``check/reset_sim.sh`` PASS (2 of 2 levels), ``check/power_sim.sh``
PASS (2 runs, 5,864 results, 0 failures, 170 s), ``check/flat_timing.sh``
FAIL in 1 of 6 runs as above, and ``TARGETS_LEVELS=hzm_top
check/targets.sh`` PASS on all 8 targets: upf, clock alignment
(the partitions' registers -1.1 to +11.1 ps from the top's mean, limit
50 ps), 1.611% at the named workload, SLVT 19.3%, skew 416.4 ps.

.. image:: hzm_top_block.png

The picture (``make block-image``, ``flow/scripts/block_image.py``) draws the
routed top in two halves, the west above the east, with every partition's
own cells and memories from the partition's final DEF: top-region logic and
flops in blue, the partitions' in green, hold and delay cells in orange,
clock tree cells in red, clamps in purple, enable buffers in teal, memories
in black. Fill, decap and tap cells are left white.
