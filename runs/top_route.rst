Top clock tree and routing
==========================

These runs took ``hzm_top`` from placement through its clock tree, with the
partition's views written from the partition after its clock tree and
repair (``BANK_ABSTRACT_STAGE=4_cts``), so that the top could start while the
partition was still in detailed routing. Those views carry the partition's
clock latency from placement parasitics, so every top figure here is an
estimate until the top is rebuilt on the routed partition's views. Figures
are at SS with 5% derates and 30 ps of setup uncertainty, from the flow's own
reports.

Placement
---------

Soft blockages over the channels kept the top's logic in the top region. The
first placement with them put the power sequencer there too, 350 um from its
west-edge pins, and the ``pm_rst_n`` to ``pm_off_ack`` bound failed::

  Startpoint: pm_rst_n (input port)
  Endpoint: pm_off_ack (output port clocked by pm_clk)
                            -408.0   slack (VIOLATED)

With the west 25 um of the channels left open, the global placer put all 121
cells of ``u_pm_seq`` between x = 1.9 and 13.1 um, and the path met its
bound. A fence around the sequencer was tried first and stopped the global
placer (GPL-0302, no free area in the fence, whose rows are not inside it).

One placement fixed every clamp in the channel row beside its partition
output pin, so that no always-on buffer could sit between a partition output
and its clamp. It missed setup by 1,591 ps (TNS -847 ns), because
``clamp_pass`` then ran from the power controller in the top region out to
bank3's clamps and the clamped outputs ran back to the bank port registers
in the same cycle::

     15   13.2   51.7  115.8 1448.8 v g_bank[3].u_port/u_clamp/place9726/Y (BUFx3_ASAP7_75t_L)
      1   13.1   80.8   85.0 1533.8 v g_bank[3].u_port/u_clamp/g_bit[9].u_and/Y (AND2x2_ASAP7_75t_R)
                 203.3   66.4 2522.8 v g_bank[3].u_port/line_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -1591.1   slack (VIOLATED)

The clamps are placed freely again. Repair may then buffer a partition output
in front of its clamp, and such a buffer, on VDD, floats while VDD_HZ is off.
This stays open. A register stage for ``clamp_pass`` beside each bank, or
repeaters on VDD_HZ for the bank outputs, would let the clamps stand at the
pins.

Clock tree
----------

The tree builder balances the partitions' clock pins against the
partitions' insertion delay, which their views give as 232 to 322 ps. It did
so by chains of up to 13 delay buffers ahead of the top's own registers, and
the top's registers were clocked at about 1 ns::

  77.0  390.6 ^ clone_1_u_clock_mux/u_mux/Y (AO22x1_ASAP7_75t_R)
  39.5  430.1 ^ delaybuf_210_clk/Y (BUFx12_ASAP7_75t_L)
  24.0  718.6 ^ delaybuf_222_clk/Y (BUFx12_ASAP7_75t_L)

After that tree, setup was -264.8 ps and hold -513.8 ps at SS (TNS -113 ns
and -209 ns), and the partitions' clock gates were clocked about 550 ps
ahead of the top's registers, so their enable from the power controller
missed by 111 ps after repair.

The clock tree stage now detaches the four partition clock gates before the
tree is built, feeds them from the root after it with a BUFx12 behind each
gate, and buffers their long wires. It then adds buffers ahead of the top's
own tree until the top's mean register latency is within one buffer of the
partitions' mean register latency (clock pin plus the mean insertion
delay)::

  top flops 6667.0 ps, partition flops 6843.5 ps (insertion 276.9 ps), 0 buffers added
  top flops 6971.9 ps, partition flops 6981.7 ps (insertion 276.9 ps), 14 buffers added

(The arrivals include a common offset of the clock's source.) The
synchronizer that drives the gates' enable is clocked from the nearest
gate's clock net, so that path has a whole cycle.

Run with the tree
-----------------

The run of commit ec60a8e (channels of 37 rows, clamps placed freely, the
west end of the channels open, the partition's post-tree views) reached the
tree and the start of repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
   * - placement, ideal clocks
     - -622.4
     - -670.0
     - 13.4
     - 46,021
   * - clock tree, SS
     - -665.1
     - -908.4
     - -315.3
     - 
   * - clock tree, FF
     - -278.5
     - 
     - -250.3
     - 

The top region is at 51.7% and the channels at 3.0%, with 20.2% SLVT cells.
The tree added ten buffers ahead of the top's tree (7,524.9 ps against
7,537.4 ps, as above). Placement left 160 slew violations. The worst path is
a bank input driven from 600 um away without a repeater::

     1  108.3  286.6  301.3  571.9 ^ g_bank[3].u_port/_309_/Y (INVx4_ASAP7_75t_R)
              2555.1  842.1 1414.0 ^ u_bank3/req_min[14] (hzm_bank)
                             -622.4   slack (VIOLATED)

The driver of ``u_bank3/req_min[14]`` stands at x = 256 um, in the north
channel of ``u_bank1``, and the driver of ``u_bank0``'s copy at x = 23 um, in
the open west end of the channels. The bank port logic was spread over the
west channels (1,522 cells west of the top region against 254 east of it),
although the soft blockage covers them. The previous placement with the same
blockages and 38-row channels had -66.4 ps (TNS -9.8 ns). Repair after the
tree was stopped after a few minutes, to leave the cores to the partition's
detailed route.

Placement on the routed partition
---------------------------------

The run of commit 2021d80 places the top on the routed partition's views,
with the channels blocked to their west end and the two power-management
output gates fixed beside their pins. ``check/targets.sh`` on it::

  PASS  utilization_start        50.3% of the top region (9980.9 of 19850.2 um2) at the floorplan, target 50% within 1 point
  PASS  channel_width            widest 9.99 um, limit 10.0 um, 0 over
  PASS  slvt_share               20.6% of 44989 cells (LVT 16227, RVT 19488, SLVT 9274, unknown 0), limit 35%
  FAIL  upf                      hzm_top.upf: 1 problems: 174 of 340 outputs of PD_BANK reach more than their clamp

Setup is -477.8 ps between registers (TNS -8.5 ns) and -148.8 ps from
``pm_rst_n`` to its synchronizer in the top region. The worst path is the
same kind as before: the driver of ``u_bank3/req_max[10]`` stands at
x = 308 um in the north channel of ``u_bank1``, 564 um from its load, and
repair left the net without a repeater (97.8 fF of wire, 2,145 ps of slew).
A separate ``repair_design`` on that database buffered 6 nets and left this
one as it was. The power-management bound now passes. The bank port logic
placed in the soft-blocked west channels, and the nets to the east banks
that repair does not buffer, are the next things to settle.

Last run
--------

In that run the clock tree stage stopped at its legality check, because the
two fixed power-management gates stood side by side and the later stages
keep one site of padding on either side of every cell::

  [WARNING DPL-0011] Padding check failed (1).
   u_pm_seq/_159_
  [ERROR DPL-0033] detailed placement checks failed.

The gates are now fixed two sites from any other cell. With that one change
the global placer found a different placement, in which no bank input is
driven from the far side of the die: setup +26.6 ps between registers,
+190.2 ps from inputs and +58.2 ps to outputs, hold +14.9 ps, all at SS with
ideal clocks, with 44,110 cells (7,011.7 um2), the top region at 50.8%, the
channels at 1.1% and 21.0% SLVT cells. The clock tree then balanced the
means within 5 ps with four buffers::

  top flops 6449.8 ps, partition flops 6551.8 ps (insertion 258.7 ps), 0 buffers added
  top flops 6618.8 ps, partition flops 6623.7 ps (insertion 258.7 ps), 4 buffers added

Before repair, setup is -52.8 ps and hold -442.8 ps at SS with placement
parasitics.

Clock trees in shift
--------------------

The balancing figures above were read with the flow's SDC, which leaves
``test_mode`` free. The select input's data arrival then reaches every clock
pin through the clock muxes, which is the common offset of about 6 ns. Read
with the functional mode's case analysis, the top's registers sit between
582 and 760 ps (median about 670 ps) and the partitions' flops at 634 to
739 ps, so the means did agree. The large hold misses came from shift
instead, where ``scan_clk`` reaches the core tree and the pm_clk tree through
their muxes at about the same time. Below its mux the pm_clk tree was
80 ps deep and the core tree 509 ps, so every chain link from a pm_clk flop
into the core tree missed hold::

  462.4 ^ u_pm_seq/reset_request$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
  534.6 v u_rob/result[57][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  989.3 ^ u_rob/result[57][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        -424.2   slack (VIOLATED)

Two changes followed. The pm_clk flops and the clock-enable synchronizer
(clocked from a partition clock gate's clock, about 400 ps early) now close
one scan chain, the synchronizer last, so each link between trees runs from
a later clock to an earlier one. The tree stage measures both trees with the
functional mode's case analysis and puts 17 buffers after the pm_clk mux,
which makes that tree 478.6 ps deep. Before repair the worst hold is then
-216.3 ps (was -442.8 ps), with 2,696 endpoints short in ``func``, almost all
scan links by less than 50 ps, and 542 in ``shift``.

Repair after the tree
---------------------

Hold repair at both corners stalled twice. With the early chain order alone
it stopped gaining at -201.4 ps and a TNS of -1,575.9 ps after about 4,000
iterations, and with the balanced pm_clk tree at -49.5 ps and -1,236.5 ps
after 1,723 buffers. Each time it went on inserting a buffer in every
iteration for over half an hour without any change in TNS, and its
``-max_iterations`` did not end it. The worst endpoint was a shift-mode
path into a synchronizer, from ``u_pm_ctrl/u_sync_clock`` (clocked from the
partition clock gate) to ``u_pm_seq/u_sync_clock/first``. The stage now
caps the top's hold buffers at 4% of its cells and then mends each endpoint
still short with delay cells, as many as its setup slack allows
(``flow/scripts/mend_hold.tcl``). In the run of commit e438520 with the cap
(the stage's own report, placement parasitics)::

  [INFO RSZ-0032] Inserted 2048 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  hold repair stopped at its buffer cap
  mend_hold: 155 delay cells
  4_cts SS setup WNS -45.8 ps hold WNS 5.9 ps
  4_cts FF setup WNS 168.6 ps hold WNS -2.5 ps
  4_cts setup TNS -143.4 ps hold TNS -4.1 ps

The mend left 18 hold misses at FF, none over 2.5 ps, on
``u_axi_rd/response_data``, whose data inputs come straight from
``axi_rdata`` and have about 100 ps of setup slack, less than the stage
allows for a delay cell. The setup miss
came back when the hold buffers went in, after setup repair had reached
+11.1 ps.

Global route
------------

A trial global route of the tree's database, with the clock nets' wider
rule taken off and three congestion iterations, ended with 3,598
overflows. The horizontal layers were far busier than the vertical ones
(M2 44.6%, M4 44.5% and M6 40.5% against M3 19.0%, M5 12.6% and M7 2.3%).
With the wider rule left on, the router began a new round of 30
iterations, about 40 minutes each, every time it took the rule off one
more clock net, so the tree stage now takes the rule off the top's clock
nets.

The flow's global route of commit e438520 (30 iterations) ended with
1,912 overflows. The congestion report places 1,529 of them in the 20 um
wide stripe at x = 420 to 440 um, over the full height of the die::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              819182        412821           50.39%             3 /  0 / 195
  M4              848057        392347           46.26%             5 /  0 / 512
  M6              564776        183182           32.43%             5 /  0 / 1175
  Total          4748368       1436932           30.26%            16 /  3 / 1912
  5_1_routed SS setup WNS -424.3 ps hold WNS -120.5 ps

That stripe lies over the west staging memory (``u_axi_rd``, x = 418.2
to 451.4 um, y = 0.3 to 47.1 um), where only M6 runs horizontally, and
above it, where 33 um of rows are left. Of the 2,332 nets that overflow
there, 601 belong to ``u_axi_rd`` and 555 to ``u_axi_wr``. All 706 AXI
ports and both memories' pin edges sit in the 48.6 um column between the
memories, and the placer spread each AXI unit to both sides of the west
memory (``u_axi_rd``: 5,230 cells west of it and 3,311 east). Every net of
a unit that crosses the memory's x range must then use M6 over it or the
band above it. The bank traffic in the channels does not overflow.

The next floorplan must give the AXI units room without crossing a
memory, for example by moving the memory pair to the ends of the top
region with their pins facing inward and spreading the AXI ports over
the middle of the south edge. That costs M6 over the memories for the
south channels' traffic, which this run cannot measure.

After the global route, repair of slew and capacitance inserted 370
buffers, and setup repair began at -257.2 ps with 1,612 endpoints short
(TNS -91.5 ns). It was stopped after 50 minutes still in its first
iteration, since the top must be placed again on the new floorplan and the
new partition's views in any case. Detailed routing did not run.
