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
parasitics. The hold misses are on partition outputs: ``u_bank1/clk`` is
clocked at 321.6 ps, so its flops at about 580 ps, while the bank port
register that takes its line data is clocked at 713.3 ps. The means agree,
but the top's own registers spread over about 400 ps, so the next step is to
balance the registers on partition paths locally, not only the means. Repair
after the tree, global and detailed routing, GDS and the top's sign-off run
have not run on this placement.
