Partition placement: the B3 decision loop
=========================================

The first placement of ``hzm_bank`` (commit 52d00c9, ``MISS_SLOTS`` 8,
placement SDC with the 600 ps boundary budgets) missed by 200 ps. The report
showed one loop through two units::

  Startpoint: u_lookup/allocate_set[0]$_DFFE_PN_
  Endpoint: u_evict/queue[1][3]$_DFFE_PP_
     34   25.0   40.8   41.5 1064.5 ^ u_evict/place1091/Y (BUFx10_ASAP7_75t_L)
                            -200.8   slack (VIOLATED)

B3's allocation set went through the pseudo-LRU mux and the held-way check
to the victim, back into B3's hold decision, and on to the 34-fanout write
enable of the line-bus queue. The worst paths after it were the slot
counters and the waiting-buffer enables, all behind the same decision.

The RTL was restructured at the cause. Set state for victim choice is read
in B2 and registered, with the previous cycle's changes bypassed in. The
line-bus queue is written one cycle after B3, victim write-back first, so
the bus order is unchanged. The miss tracker selects park, replay and
retirement one-hot, and takes the late enables off its wide registers. The
bank reset is registered inside the partition. The testbench passed all
twelve runs after each step.

.. list-table::
   :header-rows: 1

   * - Run
     - MISS_SLOTS
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - first placement, commit 52d00c9
     - 8
     - -200.8
     - -72.8
     - 39.5
     - 20,590
     - 53.6%
   * - same RTL at 12 slots
     - 12
     - -172.0
     - -74.9
     - 39.8
     - 24,383
     - 
   * - restructured RTL, commit 8fd2ccb
     - 12
     - +45.7
     - 0
     - 17.9
     - 25,282
     - 54.1%

The last run is at SS with 5% derates, 30 ps of setup uncertainty, scan
flops and clock gates, and ideal clocks (no tree yet). Its SLVT share is
20.1%. The worst remaining paths start at the tag SRAM, whose clock-to-output
time is taken from a typical-only view with a 10% derate, so they are
estimates.
