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
