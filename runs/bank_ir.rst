Partition IR drop
=================

The routed partition of commit ba4887f fails the sign-off's static IR check
with 2.47% on VDD and 2.35% on VSS, against the partition's 0.4% share.
The worst node is the supply pin of the east tag memory
(``u_lookup/g_tag[3]``), which draws 4.75 mA.

Where the drop builds up
------------------------

The sign-off's drop analysis was run again on a copy of the routed
database, with its own per-instance powers, layer resistances and M7 source
points, and gave the same 2.47% and 2.35%. The grid's resistor network was
then written out with ``write_pg_spice``, given the same currents and
sources, and solved in ngspice, which gave the same worst voltage
(0.682689 V). Split by the levels of the path into the tag memory's pin:

.. list-table:: Drop at the east tag memory, in mV
   :header-rows: 1

   * - Part of the path
     - VDD
     - VSS
   * - V6 under the M7 pins
     - 1.52
     - 1.69
   * - M6, from the M7 pin to the one M5 pair over the memory
     - 6.40
     - 5.11
   * - V5
     - 1.51
     - 1.52
   * - M5 strap (0.12 um)
     - 2.36
     - 2.49
   * - V4, two cuts at each crossing
     - 2.21
     - 2.13
   * - memory M4 rails
     - 3.31
     - 3.53
   * - total
     - 17.31
     - 16.48

The tag memory is 6.08 um wide, so the cell grid's 5.4 um M5 pitch puts one
strap of each net over it, 3.5 um from the nearest VDD pin on M7. The whole
memory current runs through two M6 straps, one M5 strap and 14 V4 joints.
Separately, the cells at the row ends beside the memories reached 0.63%,
because a clock buffer there drew its current along the M1 and M2 rails
from an M5 pair 3 to 4.4 um away.

Grid variants
-------------

Each variant rebuilt the grid on a copy of the routed database (supply
wires and pins removed, then ``pdngen``) and ran the same analysis.
Rebuilding the present grid this way reproduced it shape for shape and gave
2.47% and 2.35%. The signal wires were left in place, so some overlap the
new straps: these are estimates of the grid alone, not routed results.
Track share is the share of M5 or M6 signal tracks that a strap blocks,
over the memories and elsewhere.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - M5 share
     - M6 share
   * - present grid
     - 2.47%
     - 2.35%
     - 9% / 8%
     - 16% / 16%
   * - M7 pins every 2.16 um of each net
     - 1.79%
     - 1.67%
     - 9% / 8%
     - 17% / 16%
   * - memory M5 pairs every 2.16 um
     - 1.44%
     - 1.45%
     - 20% / 8%
     - 16% / 16%
   * - both, with memory M6 every 2.16 um
     - 0.55%
     - 0.55%
     - 20% / 8%
     - 36% / 15%
   * - and M5 pairs at two row ends
     - 0.34%
     - 0.35%
     - 20% / 9%
     - 36% / 15%
   * - chosen: memory M5 every 1.08 um, M6 every 3.24 um, every row end
     - 0.31%
     - 0.30%
     - 39% / 9%
     - 25% / 15%

Denser M7 or denser M5 alone left 1.4% to 1.8%. The memory grid alone
cannot reach the row-end cells, which stayed at 0.48% to 0.55% without
their own pairs. M7 is already at its widest legal strap (0.544 um), and a
tighter V4 cut pitch gave the same two-cut vias.

The routed partition uses 0.5% of the M5 tracks over the memories and
about 21% of M6 everywhere, so the chosen grid takes M5 that is free and
raises M6 over the memories to about 47%. In the chosen grid the remaining
2.18 mV at the tag memory is spread over V6 (26%), the memory rails (23%),
V4 (22%) and the straps.

Status
------

The chosen grid is in the partition's grid stage
(``flow/scripts/bank_pdn.tcl``) from the commit that adds this record. Its
partition has not been routed or signed off yet. The M7 pins now alternate
every 1.08 um, and the top's M8 straps meet them as before. No DRC deck was
run on the variants.
