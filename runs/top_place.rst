Top placement
=============

The top is placed with the partition's abstract (LEF and the SS timing view
written from the placed partition) as four hardened blocks, ``u_bank0`` and
``u_bank1`` in R0 and ``u_bank2`` and ``u_bank3`` in MY.

The first two placements used a stand-in SDC while the project's constraints
were written. The first (WNS -9,129 ps) timed paths that the project's SDC
bounds as asynchronous crossings. The second (WNS -461.9 ps) timed the scan
outputs against ``clk``::

  Startpoint: u_pm_ctrl/u_sync_clamp/q$_DFF_P_
  Endpoint: scan_out[15] (output port clocked by clk)
                            -461.9   slack (VIOLATED)

In the project's SDC the scan ports are timed only against ``scan_clk``, and
the third placement met within 15 ps. The fourth, with the current RTL and
the restructured partition's views, met with margin. Its worst register path
is the synchronized bank reset fanning out to the fill-register enables::

  Startpoint: u_pm_ctrl/u_sync_reset/q$_DFF_P_
  Endpoint: u_axi_rd/fill_line[3][238]$_DFFE_PP_
                              26.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Top region
   * - stand-in SDC, first
     - -9,129.0
     - -34,217
     - 13.6
     - 45,793
     - 
   * - stand-in SDC, second
     - -461.9
     - -16,788
     - 13.0
     - 46,075
     - 
   * - project SDC
     - -14.8
     - -22.6
     - 16.4
     - 45,795
     - 48.0% of 20,029 um2
   * - current RTL, commit 37b85a2
     - +26.5
     - 0
     - 16.1
     - 44,511
     - 47.7% of 19,853 um2
   * - always-enabled clock gates bypassed
     - -1.4
     - -4.0
     - 15.5
     - 44,602
     - 48.0%

All five are at SS in ``func`` with 5% derates, 30 ps of uncertainty and
ideal clocks. The die of the last two is 949.86 x 81.00 um, about 11.7:1, and
its SLVT share is 20.8%. The die is longer than the plan's 9:1 because the
top holds about three times its 15,000-cell estimate.

The last row bypasses four clock gates that synthesis left in ``u_flush``
with their enable tied high. OpenSTA passes no clock edge through such a
gate, so the sixteen flops behind them were untimed in the rows above. Now
timed, the synchronized bank reset's fan-out to the flush counters is the
worst path at -1.4 ps, inside the 50 ps allowed at placement.

The placement gate found ``u_bank3`` 36 nm past the die's east edge in the
fourth placement, because ``place_macro`` snaps a block onto the routing
tracks. The floorplan now places a bank that ends outside the die one track
further west, and the gate passes on the last placement.
