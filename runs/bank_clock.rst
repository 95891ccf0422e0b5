Partition clock-pin slew
========================

The routed partition of commit ba4887f fails the sign-off's clock slew
check at TT with 96.0 ps against 60 ps, at
``u_miss_tracker/wait_test[13][30]$_DFFE_PP_/CLK``, on 27 of 5,324 clock
pins. OpenSTA on the routed database and its SPEF at TT gives the same
figure.

Cause
-----

The 27 pins hang on four leaf nets of the trees below ``u_miss_tracker``'s
clock gates, each gate clocking 72 ``wait_test`` registers. The leaves are
driven by a BUFx8 or BUFx12 with 8 to 10 flops each, which is an ordinary
load. Their flops sit at x = 148 to 158 um, in the channel between the line
memories ``g_line[2]`` and ``g_line[3]``. The tree builder put the leaf
buffers at branch points that fell on ``g_line[2]``, and moved them to that
memory's west edge (x = 134 to 138 um), 25 to 38 um from their flops. The
router took those nets round the memory on M2 and M3, to 71 to 116 um
(3.1 to 4.3 kOhm, 12 to 19 fF).

Across all 663 leaf nets, where the leaf buffer stood within 20 um of the
centre of its flops, the routed slew was at most 1.64 times the placement
estimate and at most 40.6 ps. The 21 nets beyond 20 um reached 3.06 times,
and the four failing nets are among them.

Fix
---

Right after ``clock_tree_synthesis``, the partition's tree stage moves
every leaf buffer that stands more than 10 um from the centre of its flops
to that centre, with its dummy load (108 of 663 leaves). Legalization moves
them by at most 7.9 um. The top's tree is not touched. Both trees were
built on copies of the placed partition of commit ba4887f, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst clock-pin slew at TT
     - 49.7 ps
     - 29.0 ps
   * - clock pins over 40 / 30 / 25 ps at TT
     - 22 / 70 / 224
     - 0 / 0 / 27
   * - worst clock-pin slew at SS
     - 57.1 ps
     - 38.5 ps
   * - leaf buffers over 20 / 10 um from their flops
     - 21 / 112
     - 0 / 10
   * - latency at SS, min / max / skew
     - 296.8 / 427.0 / 130.3 ps
     - 298.4 / 427.0 / 128.7 ps
   * - clock buffers
     - 909
     - 909

With the ratio above, the routed worst should come to about 48 ps. That
is an estimate: the changed tree has not been routed or signed off yet.
Smaller sink clusters, a fanout limit of 8 before the tree builder and a
tree builder without obstruction awareness were also tried. The fanout limit
reached 26.9 ps but added 628 buffers and still left buffers 39 um from
their flops, and the builder without obstruction awareness would also have
changed the top's tree.
