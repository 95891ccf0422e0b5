Partition size and MISS_SLOTS
=============================

The partition was synthesized at three values of ``MISS_SLOTS`` with the
flow's synthesis settings (Yosys through ORFS, CORNER = WC, hierarchical,
clock gating), from commit 52d00c9 with only the parameter's default changed.

.. list-table::
   :header-rows: 1

   * - MISS_SLOTS
     - Cells
     - Area with the eight SRAMs (um2)
   * - 8
     - 20,765
     - 4,091
   * - 12
     - 24,265
     - 4,626
   * - 16
     - 28,076
     - 5,170

Each slot adds about 900 cells, most of it the two waiting-buffer entries
that come with it and the slot's tag compare. The plan asks for about 24,000
cells per partition, so ``MISS_SLOTS`` is set to 12. The eight SRAMs count
1,397 um2 of each area figure.

Only synthesis was run at 12 and 16. The first placement, at 8, is recorded
in the partition's placement record.
