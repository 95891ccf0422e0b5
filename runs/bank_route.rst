Partition clock tree and routing
================================

These runs took ``hzm_bank`` from its placement through the clock tree,
repair and global route to detailed routing, with the flow of commits
3eea13a to 3e4ec8f. Each figure is at SS with 5% derates, 30 ps of setup
uncertainty and propagated clocks, and hold at FF, from the flow's own
reports with the parasitics of the stage named.

Clock tree
----------

The tree builder gives memories a tree of their own. The memories' clock
pins are detached before the tree is built and hung on the register tree
afterwards. Hung directly on the leaf net of the nearest flop, the tag and
data SRAMs were clocked at 400 to 436 ps against 313 to 382 ps for the
flops, because a leaf buffer then drove up to 50 fF more over 35 um::

  hung u_lookup/g_tag\[3\].u_tag_ram/u_ram/clk on clknet_leaf_66_clk_regs, 35.4 um from its flop
     2   50.5  163.2  112.6  429.9 ^ clkbuf_memory_g_line_2_u_line_ram_u_ram/Y (BUFx4_ASAP7_75t_L)

Each memory now has a BUFx12 of its own beside its clock pins, fed from the
net that drives the nearest flop's leaf buffer.

After the tree, one path from ``fb_valid`` to a clock gate's enable missed
by 86 ps, and by 23 ps after repair. The partition's clock gates sit near
the root of the tree, about 170 ps ahead of the flops, while the boundary
budget let the input arrive 600 ps after the mean clock. The input budget
was cut to 500 ps (the top's share of that path has about 150 ps to spare,
see the Timing section of the plan). Hold repair with 10 ps of margin and
buffers alone inserted 4,971 buffers, most of them on scan paths between
flops of one leaf. With the kit's HB delay cells allowed and 6 ps of margin,
it added about 3,960 cells for the same result.

Global route
------------

The first global route overflowed beside the memories and did not converge
in 30 rounds of congestion repair. A route with no repair rounds on the same
database gives the overflow before repair, and its report shows where:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Density target
     - Overflow before repair
     - Where
   * - pairs mirrored about columns at 1/4 and 3/4 of the width
     - 0.72
     - 5,296 (3,950 on M4)
     - on and beside the data SRAMs of both pairs
   * - the same pairs at the core's west and east edges
     - 0.65
     - 5,389 (4,599 on M4)
     - on the inner data SRAM of each pair
   * - every memory's pins facing the middle, a 16.2 um column for the
       outer ways
     - 0.65
     - 2,199 (1,677 on M4)
     - on the inner west data SRAM, and vertically beside the inner east
       memory's pins

Over a data SRAM only M6 runs horizontally, and in the first two floorplans
every net of the inner memory crossed that memory. In the third, only the
outer way's nets cross the inner memory, and the full global route ends with
no overflow::

  Total          1175431        445972           37.94%             0 /  0 /  0

Setup fell from +9.1 ps after the clock tree to -102.5 ps with global-route
parasitics, and repair left 50 endpoints failing (TNS -780 ps). The worst
path runs from a tag SRAM, clocked at 430 ps, through the tag compare to a
clock gate in ``u_lookup`` clocked at 191 ps::

     3   39.1   24.0  239.8  669.6 v u_lookup/g_tag[3].u_tag_ram/u_ram/rd_out[32] (fakeram_32x46)
     1    0.8   16.7  256.9  926.5 ^ u_lookup/_4792_/Y (XOR2x2_ASAP7_75t_SL)
                52.8    6.3 1203.9 v u_lookup/_9220_/ENA (ICGx1_ASAP7_75t_R)
                            -102.5   slack (VIOLATED)

The clock gates of the lookup stage gate as few as four flops
(``allocated_slot``), so the next step is to leave such small groups
ungated in synthesis, or to clock those gates later, and to clock the tag
SRAMs earlier. Neither is done yet.

Detailed route and sign-off
---------------------------

The detailed router took 2 h 7 min on 8 threads (15.5 CPU hours, 12.9 GB at
peak) and ended clean. Its violation counts after each pass were 12,263,
1,809, 1,264, 11, 2, 2 and 0. The first pass's markers were mostly on M2
(3,561 end-of-line keep-outs, 1,276 shorts), where the global route had
filled 60% of the tracks, so the next run should keep more of M2 free in
the global route::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short                0   1276     36    299      9    297      7     20     12     69
  eolKeepOut           0   3561      0    379      0    436      0     66      0     15

With extracted parasitics the flow's own report and the sign-off run agree
on setup: -34.5 ps at SS on 32 endpoints (TNS -433 ps), up from -102.5 ps at
the global route. Hold is +1.7 ps at FF. The whole sign-off run
(``signoff run signoff/hzm_bank.toml``, commit ba4887f's build) passed 24
checks and failed four, listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - slack
     - setup -34.5 ps at SS in ``func``, from
       ``u_miss_tracker/slot_count[19]`` to ``u_test/b4_test[49]``
     - 0
   * - electrical
     - slew 328 ps on 13 pins at FF, 325 ps on 11 at SS
     - 320 ps
   * - clocks
     - clock-pin slew 96 ps at TT on 27 flops
     - 60 ps
   * - ir
     - 2.47% on VDD and 2.35% on VSS at the east tag SRAM, 2.56% at the
       named workload (``check/targets.sh``)
     - 0.4%

DRC found no marker outside the 16 rules that stock blocks break too, in the
36 of 126 windows that the deck drew. LVS, equivalence, the bench and the
gate-level runs on the final netlist, crossings, routing and the grid pass.
The partition has 29,534 placed cells (4,433 um2, 59.4% of the core), 18.9%
of them SLVT, a clock latency of 285 to 341 ps at SS (mean 311.5 ps) with
55.8 ps of skew, and draws 52.9 mW in the peak run's window, 43.5 mW of it
in the memories. The scan shift simulation passes its four chains of 1,331
flops on the final netlist.

The floorplan check (``flow/check/check_floorplan.tcl``) now requires every
memory's pin edge to face the middle of its region. It passes all 13 items
on the routed partition's placement, and a copy of that placement with
``g_line[1]``'s data SRAM turned to R0 fails it::

  FAIL  macro_orientation: 1 of 8 macros turned away from their logic {g_line\[1\].u_line_ram/u_ram R0, pins west}
