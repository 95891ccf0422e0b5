Closure, second pass: partition rebuilt from RTL
================================================

The partition (``hzm_bank``) was built from an empty build folder with the
flow of commit 0148306 (``make final-bank abstract-bank``, 8 threads, the
detailed route on 14), and its ECO stage was then rerun with the change of
the commit that adds this record. The top was taken to its clock tree on the
new partition views in the same session, and was not routed.

Stage times
-----------

From ``build/flow_runs.txt`` of this build, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 73
   * - floorplan, grid, scan flops
     - 54
   * - global placement to placement gate
     - 203
   * - clock tree and its repair
     - 139
   * - global route
     - 259
   * - detailed route (14 threads)
     - 2,778
   * - ECO (first, second)
     - 820, 937
   * - final, GDS, three timing views
     - 87 + 10 + 92

The detailed route took 46 min on 14 threads, against 2 h 52 min on 8
threads in an earlier build of the same flow on another machine of this
kind. The partition from synthesis to its timing views took about 75 min.
The top's clock tree took 585 s and its repair 1,178 s on 8 threads.

ECO, first run
--------------

The ECO split five nets whose extracted slew passed 250 ps (worst
``u_lookup/net1892``, 42 loads, 273.5 ps), mended one FF hold miss of
-1.6 ps with one HB4xp67_R and predicted +12.8 ps of setup at SS. The router
ended with no violation on the rewired nets, and its check in a second
session marked 311 pairs around them, none on a rewired net. After
extraction, setup read -34.0 ps at SS on one endpoint:
``u_miss_tracker/slot_active[5]`` to ``u_lookup/g_tag[1].u_tag_ram`` write
data bit 37, through the delay cell ``mend_eco_1``, which took 218.5 ps with
a 143.3 ps slope on 7.7 fF. The hold mending places its cells at the load
cell's origin, which for a memory lies about 11 um from the pin.

The sign-off run on that build (``signoff run signoff/hzm_bank.toml``,
6 threads, 13.9 min) gave SIGNOFF FAIL with 27 checks passed: slack failed
on that one endpoint (-0.034 ns), record stayed open, and electrical,
routing, lvs, drc, parasitics, ir, clocks and the rest passed.
Its figures: 25,759 synthesized cells, die 10,354 um2, cell area 4,080.8 um2,
wire 206,720 um, power 52.0 mW, hold +2.8 ps.

ECO, second run
---------------

Every delay chain that ends on a memory pin now starts from that pin's
place, and the placer takes it to the nearest free site. The same endpoint's
path then read -2.5 ps at SS in the flow's final report (hold +11.2 ps at SS
and +1.6 ps at FF), one endpoint. The router again ended with no violation.
Its sign-off run (6 threads) gave SIGNOFF FAIL with 27 checks passed: slack
failed at -0.0025 ns on that endpoint, record stayed open, and electrical,
routing, lvs, drc and the rest passed; hold +2.8 ps, wire 206,690 um, power
52.0 mW. The partition's slack stays open in ``signoff/pending`` with that figure.
The cell area in the run table's row is the first run's sign-off figure.

Picture: ``runs/hzm_bank_final.png`` (this build after the second ECO).
