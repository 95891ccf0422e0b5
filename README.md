# Esposende-HZM

Esposende-HZM is the hierarchical-Z metadata unit of a GPU's early-depth
path. It takes one group of four 8x8 tile tests per cycle from the raster
engine, looks each tile up in one of four bank partitions, returns accept,
reject or ambiguous in request order, and writes the tightened depth range
back to the metadata surface in L2 over a 256-bit AXI4 master. The four
partitions (`hzm_bank`, placed four times) run on the switched supply
VDD_HZ. The top level (`hzm_top`) with its channels, clamps and two staging
SRAMs runs on the always-on VDD. The design is built in ASAP7 for 1.0 GHz at
SS, 0.63 V and 100 C.

![Routed partition](runs/hzm_bank_final.png)

**Status: not signed off.** The partition (`hzm_bank`) has been taken through
its clock tree, routing, fill and GDS with the flow of commit 134ec3b, which
added a denser power grid over its memories and moved stray clock leaf
buffers (`runs/bank_reroute.rst`). Its whole sign-off run passes the IR drop
and fails on setup (-69.0 ps), hold (-16.0 ps at FF), slew and clock-pin
slew. The top (`hzm_top`) has not yet reached a detailed route, GDS or
sign-off run. Its build of commit 9b5340f, with the clamp flow and the fixes
that a trial build's global route called for (test ports in the north
channel, spread AXI ports, the scan swap keeping fixed flops, clock gates
moved to their registers, a scan enable rebuilt by region and the registers
behind the clamps fixed beside them), gives setup -59.6 ps and hold -48.5 ps
(-69.8 ps at FF) after its tree and repair, on placement estimates
(`runs/top_first_pass.rst`). Its global route ends without overflow; its
detailed route, from the global route's guides, fell to 4,188 violations
in two passes. The bench and mutant figures come from the sign-off
command's runs on the same RTL.

**RTL freeze:** the RTL stands frozen at commit eabec7c, which registers the
clamp control beside each bank. Its reason is the power-intent check on the
placed top, which found 174 of 340 partition outputs reaching a repair
buffer before their clamp, and the placement with the clamps at the pins,
which missed setup by 1.6 ns on the single clamp control net
(`runs/top_route.rst`). A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup closed at SS with OCV, every mode | WNS >= 0 | partition, routed, sign-off: -69.0 ps in `func` (130 endpoints); top after its clock tree and repair (build of 9b5340f): -59.6 ps, TNS -1.75 ns | `runs/bank_reroute.rst`, `runs/top_first_pass.rst` |
| Hold closed at SS and FF | WNS >= 0 | partition, sign-off: -16.0 ps at FF (31 endpoints); top after its clock tree and repair (build of 9b5340f): -48.5 ps at SS, -69.8 ps at FF, 472 endpoints left by the delay cells | same |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; early sign-off passes | CI `hzm_*-early` |
| Starting utilization | 53% partition, 50% top region | 53.0% partition, 50.3% top region | `check/targets.sh`, `runs/top_route.rst` |
| SLVT share | at most 35% of cells | 18.0% partition (routed), 21.0% top (placed) | `check/targets.sh`, `runs/top_route.rst` |
| Channel width | at most 10 um | 9.99 um (37 rows) north and south of every bank | `doc/floorplan.rst` |
| Channel track use | under about 60% | not measured in this flow; 58% to 68% in the earlier flow; the top's global route of commit ca907d0 overflowed 194 times, in the middle of the top region, not in the channels | `runs/top_groute.rst`, `runs/top_first_pass.rst` |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | partition 0.341% at the named workload (0.311% VDD, 0.330% VSS signed off); top not routed | `runs/bank_reroute.rst`, `runs/bank_ir.rst` |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit` |
| Hit latency | at most 16 cycles | 14 | `hzm_tb +test=latency` |
| Peak workload rate | about 3.6 (derived) | 3.364 accepted tests per cycle | `hzm_tb +test=workload` |
| Power-sequence simulation on the final netlist | passes | passes on the placed netlists of both levels (5,831 results); the top has no final netlist | `check/power_sim.sh` |
| Scan shift through every chain | passes | partition's 4 chains of 1,331 flops on its final netlist; all 28 chains of both levels on the placed netlists | `check/scan_shift.sh` |
| No control output unknown after reset | passes | both levels pass (`check/reset_sim.sh`) | `check/reset_sim.sh` |
| Cells | about 24,000 partition, 15,000 top | 29,810 partition (routed, 4,462.3 um2), 44,110 top (placed) | `runs/runs.rst` |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 100% in its sign-off run; top 27/30 and 18/20 | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | partition 99.7% of lines, 99.6% of branches; top passes | `signoff --only coverage` |

## Open items

These are the open items at this commit, each with its record:

* The partition misses setup by 69.0 ps (130 endpoints, worst from
  `u_evict` into a line memory's write address), hold by 16.0 ps at FF on
  the tag memories' write data, slew (434 ps against 320 ps on 56 pins) and
  clock-pin slew (103.4 ps at TT against 60 ps on 22 pins), most of them in
  `u_evict`. The worst setup path carries two hold buffers (300 ps at SS)
  on a branch that has 70 ps of hold slack at FF. The flow's final
  extraction and the sign-off agree on these figures (`runs/bank_reroute.rst`,
  `signoff/pending`).
* The timing ECO stage after detailed routing (`make eco-bank`,
  `make eco-top`) has not yet ended clean. Its first version broke the
  routing, because `extract_parasitics` rewrites every routed wire in the
  open database. It now extracts in a second session, but its first routing
  pass on the partition still takes about an hour (`runs/bank_reroute.rst`).
  The final views take the detailed route.
* The partition's detailed route takes 2 h 7 min on 8 threads with the old
  grid and 2 h 44 min with the new one, most of it in the first passes.
* The top's repair on its global route's wires did not end in the time of
  a run in the build of commit ca907d0, which started it from -781.4 ps of
  setup and -179.6 ps of hold. A trial build of the clamp flow read
  -376.8 ps and -203.8 ps there and showed the causes now fixed in commits
  b24fb4e to 9b5340f (`runs/top_first_pass.rst`). No make build has yet
  ended that stage with them.
* In the build of commit 9b5340f, 472 hold misses after the tree have too
  little setup slack for a delay cell. Most are scan links into the
  registers beside the clamps, whose clock leaves hang on long wires from
  the top region and run about 500 ps late, and the write data of the write
  unit's staging memory.
* Repair after placement cloned the top's scan clock mux, so part of the
  core tree hangs on a copy of it (`clone_1_u_clock_mux`), with its own
  balancing chain.
* The transition limit on the whole design and the hold mending's real delay
  per cell have not yet been through a routed build.
* The top's hold repair after the tree stalls, inserting buffers without
  lowering the TNS, so it is capped at 4% of the cells and delay cells mend
  the rest. The placer's result moved by over 500 ps between runs with small
  changes to fixed cells (`runs/top_route.rst`).
* Repair may put an always-on buffer between a partition output and its
  clamp, which floats while VDD_HZ is off. Since commit eabec7c the RTL
  registers the clamp control beside each bank, and the flow fixes each
  clamp a few microns from its pin, and the clamp control, its gate and the
  registers behind the clamps beside them. The clamps and their input wires
  carried no dont_touch mark in the build of commit 9b5340f, since repair
  stopped on the marks (ODB-0373, ODB-0370), and its hold repair after the
  tree then put a delay cell between the pin and the clamp on 267 of the
  340 outputs, so that build breaks the power intent
  (`runs/top_first_pass.rst`).
* In that build's global route (no overflow), setup reads -344.2 ps and hold
  -115.9 ps (-156.9 ps at FF). Most setup misses run from the bank port
  registers beside the far banks' clamps to the reorder buffer, up to
  600 um within one cycle, and the worst hold misses into those registers,
  whose clock leaves run about 270 ps after the partitions' flops. The
  repair at the global route was stopped again, and the detailed route
  takes the global route's guides.
* The channels next to the top region are not measured again since the top's
  logic was kept out of them (design-review R7).
* The top synthesizes to 42,566 cells, about three times the plan's 15,000,
  so the die is 951.48 x 80.46 um (11.8:1) instead of about 9:1.
* The peak workload accepts 3.364 tests per cycle against the derived 3.56.
  The partition's three-cycle starvation guard for write-back and fill beats
  costs the difference (`runs/workload_rate.rst`).
* Flat timing, the power-sequence and scan shift simulations of the top and
  the scaled IR figure of the top wait for the top's final netlist
  (`signoff/pending`).
* Two surviving mutants touch the pseudo-LRU order and one the write-back
  starvation guard. The specification fixes neither, so no port-level test
  can catch them. A clamp control register stuck at 1 also survives the
  two-state bench; the four-state power-sequence simulation catches it
  (`runs/mutants.rst`).

## Using the repository

You need the tools of the machine image: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, rumur (Debian package `rumur`) and the `signoff` command, which is
the project's sign-off tool. Only its SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the bench, the mutants and the
coverage of both levels through `signoff`, the partition flow through placement with its
gate, the floorplan and scan check, and the early sign-off runs, and ends
with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, as above (about 14 minutes) |
| `make place-bank` | synthesizes and places the partition |
| `make final-bank` | the partition's clock tree, routing, fill, netlist, SPEF and GDS |
| `make abstract-bank` | the partition's LEF and Liberty for SS, TT and FF, each in a session of its own |
| `make place-top` | synthesizes and places the top with the partition's views |
| `make final-top` | the top's clock tree, routing and GDS |
| `make groute-top` | the top's channel report at its global route |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, pin order) in `build/views/` |
| `make signoff` | every level to GDS, `signoff` on each, and the project's own checks |
| `check/scan_shift.sh`, `check/reset_sim.sh`, `check/power_sim.sh`, `check/flat_timing.sh`, `check/targets.sh` | the project's own checks: scan shift, reset, power sequence, flat timing, and the targets that `signoff` does not measure |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/hzm_top.toml --only lock,design,bench --out build/signoff-bench` | the testbench on the RTL |

Build results go to `build/`, which is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, clocks, power, floorplan and budgets |
| `doc/interface.rst` | ports, packets, results, ordering outcomes and the partition boundary |
| `doc/integration.rst` | notes for the chip team |
| `doc/floorplan.rst` | the floorplan and its derivation |
| `doc/design_review.rst` | the review findings, their fixes and their tests |
| `doc/model_check.rst` | the Murphi models and what they found |
| `doc/testbench.rst` | the testbench runs and figures |
| `runs/runs.rst` | the run table and the records of each run |
