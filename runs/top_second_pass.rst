Top second full pass
====================

This pass rebuilds ``hzm_top`` from its grid stage with the flow of commit
ddc7548, on the same views of the routed partition as the first pass
(build of commit 134ec3b, ``bank_reroute.rst``). Against the build of commit
9b5340f (``top_first_pass.rst``) it keeps the clamp input wires from repair,
clocks the 308 registers beside the clamps through their own trunk, names
the scan enable's region nets apart from their buffers, keeps the clock
muxes whole in the tree stage and gives the top's global route a repair of
its own. Figures are at SS with 5% derates and 30 ps of setup uncertainty,
from the flow's own reports, unless a line says otherwise. The stages up to
the tree's repair ran on 8 threads (``make groute-top``), and the global and
detailed routes on 12.

Clock muxes
-----------

In the first pass the tree builder copied both scan clock muxes
(``clone_1_u_clock_mux/u_mux``) and gave each copy a flat name with a slash,
as if inside a module that does not exist. The final SPEF then lost their
nodes, and sign-off read 1.373 ns of transition at one copy. The builder
copies a cell on the clock path whose loads lie in groups far apart, but
never a fixed one, so the tree stage now fixes the two muxes while the tree
is built and stops if any cell is copied. The tree of this pass has no
copy, and the mux output ``core_clk`` carries the macro tree (163 sinks)
and the register tree (2,254 sinks after the clock gates)::

  top flops 582.2 ps, partition flops 604.7 ps (insertion 280.1 ps), 0 buffers added
  core tree 488.9 ps deep, pm_clk tree 293.3 ps, 8 buffers added after the pm_clk mux
  4_1_clock_tree  worst slack max -94.5 ps, min -348.3 ps

Repair after the tree
---------------------

Setup repair met its 10 ps margin from 363 endpoints. Hold repair inserted
2,081 buffers, stopped at its cap (RSZ-0060), and 1,997 delay cells mended
the rest, against 153 in the trial of the same flow before the muxes were
fixed::

  4_cts SS setup WNS -2.3 ps hold WNS 0.6 ps
  4_cts FF setup WNS 213.3 ps hold WNS -8.5 ps
  4_cts setup TNS -4.9 ps hold TNS -118.3 ps

Global route
------------

The repair on the global route's wires had not ended in the first pass: its
first pass over 2,448 setup endpoints ran over half an hour. The top now
has a global route script of its own (``flow/scripts/top_route_global.tcl``)
that repairs the worst fifth of the violating endpoints in at most 20
passes. The global route itself is unchanged and ended without overflow::

  5_1_routed SS setup WNS -99.8 ps hold WNS -45.6 ps
  5_1_routed FF setup WNS 182.9 ps hold WNS -44.7 ps
  5_1_routed setup TNS -2012.8 ps hold TNS -5421.7 ps

Slew repair inserted 122 buffers in 83 nets (85 slew violations). Setup
repair then worked on 32 of 164 violating endpoints and met setup on all of
them in about 8 minutes::

  5_1_setup SS setup WNS 5.4 ps hold WNS -45.6 ps
  5_1_setup setup TNS 0.0 ps hold TNS -5394.1 ps

Hold repair, as in the partition's stage, did not end. It took the hold TNS
to -73.4 ps in about 550 iterations and then ran 500 more without gain,
taking each new buffer out again, so that neither its buffer cap nor the
run's time bounded it. That run and a second one with a 1% buffer cap
were stopped there. The third run left hold to the delay cells alone, which
mended 553 endpoints and left the rest for want of setup slack (mostly
``u_axi_rd/response_data`` and ``u_rob/skipped``). Its mending first stopped
on the names of the tree stage's 1,997 delay cells, which the stage's own
cells repeated (commit e036e4d renames the older ones), and then the
incremental route that follows the mending stopped in the router's pin
access::

  mend_hold: 553 delay cells
  [ERROR DRT-9419] Inst u_axi_wr/_08229_ not found in insts_set_

The cell it names is an original one that the legalizer moved to make room
for the delay cells. Setup repair had swapped the threshold flavor of 46
cells, and the router's pin-access tables, built before repair, may not
follow such a cell, but this was not confirmed. With the time of the run
spent, the detailed route again takes the guides that this global route
wrote before its repair (``make guides-top``), so that this layout carries
the repair after the tree but none on the routed wires, and its timing
starts from the ``5_1_routed`` figures above. The global route's repair
for the top stays open until a run ends it.

Detailed route
--------------

The detailed route (``make final-top`` on 12 threads, from the guides)
ended clean in its twelfth pass, after 1 h 24 min (cpu 13 h 58 min, peak
28.2 GB), with no antenna violation::

  pass     0      1      2     3    4    5    6    7   8   9  10  11
  DRC  24,465  4,278  3,566  281   57   38   19   11   5   5   5   0

The first build ended clean in its seventh pass after 1 h 46 min on 8 threads. The
final stage's own extraction gives::

  6_final SS setup WNS -116.0 ps hold WNS -66.7 ps
  6_final FF setup WNS 163.5 ps hold WNS -51.8 ps
  6_final setup TNS -2560.5 ps hold TNS -3143.5 ps

against -304.0 ps and -132.5 ps at FF in the build of commit 9b5340f. The
flow's report gives a design area of 52,809 um2 at 69% of the top region.
The netlist has no copied clock mux, and the final stage read its SPEF
without a lost node.

.. image:: hzm_top_final.png

Hold repair in the global route stage
-------------------------------------

The pin-access stop was reproduced outside the flow on the tree stage's
database of this build, each case from its own global route on 2 threads:

.. list-table::
   :header-rows: 1

   * - Change inside the incremental route
     - Result
   * - flavor swap and a 54-site move of ``u_axi_wr/_08229_``
     - routed
   * - one cell renamed and moved
     - routed
   * - 1,997 cells and their nets renamed first, then the delay cells
     - DRT-9419 on ``u_axi_wr/_08229_``
   * - 1,000 new delay cells with new names, no rename
     - routed

The rename of the tree stage's cells, not the new cells, breaks the
router's tables. The mending at the global route therefore needs names of
its own rather than renamed older cells, which changes the shared mending
script and so waits for the partition's next rebuild.

Sign-off of the build of commit e036e4d
---------------------------------------

``signoff run signoff/hzm_top.toml`` ran whole on 8 threads on this build's
layout (66 min), beside the project's checks below. Its lines::

  PASS  lock, size, design, placement, grid, bench (17 of 17), corners, coverage, macros,
        routing, lvs, exceptions, constrained, sdc, mutants (2 of 2), drc (173 windows)
  FAIL  structure, equiv, crossings, parasitics, power, gatesim
        each passes, and fails only on its pending row from the first pass, since removed
  OPEN  rtl          3 of 6 items passed
  OPEN  ir           1 of 3 items passed: VDD 3.265%, VSS 2.936% (at most 2%)
  OPEN  slack        43 of 54 items passed
  OPEN  clocks       18 of 21 items passed: clock-pin slew 114.4 ps at TT on 37 pins (at most 60)
  OPEN  electrical   10 of 19 items passed: slew over 320 ps on 699 pins at SS
  OPEN  levels, record    the partition has no passing whole run
  figures: power_mw=248.7 setup_slack_ns=-0.11598 hold_slack_ns=-0.066693 synth_cells=42574

The verdict is SIGNOFF FAIL, on the six stale pending rows alone. The
netlist now reads in every check that needs it. Port skew, which failed in
the first pass by 103.1 ps, passes in every mode and corner, and so do the
parasitics (no lost net), power (248.7 mW with the four partitions at
52.93 mW each), gate-level simulation of the bench on the final netlist,
the crossings and the structure. The timing items that fail are:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - ``func`` SS
     - -0.116 (212 endpoints)
     - -0.067 (16)
     - ``g_bank[3].u_port/clamp_control`` to ``channel_valid``;
       ``u_axi_wr/staged_bank[9][0]`` to an ``assembly`` scan input
   * - ``func`` TT
     - met
     - -0.056 (64)
     - as at SS
   * - ``func`` FF
     - met
     - -0.052 (434)
     - as at SS
   * - ``bank_off`` SS
     - -0.084 (209)
     - -0.067 (16)
     - ``g_bank[3].u_port/line_kind[1]`` to ``u_flush/remaining[3][3]``
   * - ``bank_off`` TT, FF
     - met
     - -0.056, -0.052
     - as in ``func``
   * - ``shift`` SS, TT, FF
     - met
     - -0.067, -0.056, -0.052
     - as in ``func``

The worst slew, 812 ps at SS, is on the clamp enables of ``g_bank[3]``,
which a BUFx2 from placement drives across the channel; the slew repair on
the routed wires that would buffer them is in the global route stage whose
repair did not end. The IR drop peaks at a clock leaf beside the west
staging memory (x = 410 um). The rtl check finds the final netlist unequal
to the RTL on 381 of 448 outputs and 4,160 of 11,006 registers' next
states, with 2,961 registers unmatched, most of them in the AXI units
around the staging memories (``u_axi_wr.assembly``, ``pending_line``,
``u_axi_rd.fill_line``), while equiv proves the final netlist equal to the
synthesized one and the bench passes on the final netlist. Its cause was
not found in this pass.

The partition's whole sign-off run was repeated on its unchanged build
(``signoff run signoff/hzm_bank.toml``, 6 threads, 17 min) and gives
SIGNOFF OPEN: 24 checks pass, and slack (setup -69.0 ps, hold -16.0 ps at
FF), clocks, electrical and record stand on the pending list.

The project's checks on the final netlists
------------------------------------------

Each ran on the final netlists and SPEF of this build and of the routed
partition, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check/scan_shift.sh``
     - PASS: 28 chains (24 through the top, 4 in the partition), 32,389 scan
       flops on the top's chains and none on no chain, lengths 1,331 to
       1,415 (spread 5.9%)
   * - ``check/power_sim.sh``
     - PASS: two four-state runs on the gates, 5,864 results checked, no
       unknown crossing a clamp, 982 write-backs ahead of the supply
       requests, and a ``pm_rst_n`` alone in mid-traffic (412 s)
   * - ``check/reset_sim.sh``
     - PASS at both levels: no control output unknown after reset
   * - ``check/flat_timing.sh``
     - FAIL in all six runs. ``func`` SS setup -116.0 ps (TNS -13.3 ns),
       hold -66.7 ps; ``func`` FF hold -52.4 ps; ``bank_off`` SS setup
       -84.1 ps; ``shift`` hold -66.7 ps at SS and -52.4 ps at FF. Every
       worst path across a partition boundary has positive slack (the
       least, 6.7 ps of hold at FF into ``g_bank[1].u_port/line_data[52]``),
       so the misses lie in the top's own paths (1,245 s)
   * - channel track use (``make groute-top``)
     - 20.0% to 52.5% of the channels' M2, M4 and M6 tracks at the global
       route that the detailed route followed, no congestion marker
   * - ``check/targets.sh``
     - FAIL on ``clock_alignment`` (``u_bank0`` +48.1 ps, ``u_bank1``
       -73.6 ps, ``u_bank2`` +102.5 ps, ``u_bank3`` +228.3 ps against
       50 ps) and ``ir_scaled`` (3.705% at the named workload against 2.0%).
       Passed: utilization 50.3%, channel width 9.99 um, SLVT 18.9% of
       51,791 cells, upf (0 problems, every partition output straight into
       its clamp) and clock tree

What is still open
------------------

* The repair on the global route's wires, so that the routed layout gets
  its slew, setup and hold repair (the delay cells need names of their own).
* The clock alignment of the four partition clock pins, which spread over
  302 ps, and the clock-pin slew.
* The top's IR drop beside the west staging memory.
* The rtl check's mismatch in the AXI units.
* The partition's own setup, hold and slew misses.


The global route stage after this build
---------------------------------------

After this build the top's global route stage was changed to repair setup
and leave hold, without the delay cells and the rename. Run on this build's
tree-stage database outside make (8 threads, 29 min), it ended and wrote its
database::

  5_1_global_route SS setup WNS 5.4 ps hold WNS -45.6 ps
  5_1_global_route FF setup WNS 182.9 ps hold WNS -44.7 ps
  5_1_global_route setup TNS 0.0 ps hold TNS -5394.1 ps

``make final-top`` on this commit therefore routes from that stage, with
the setup repair on the routed wires and the hold misses left for the ECO
stage. It has not yet been taken through the detailed route.
