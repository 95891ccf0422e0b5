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

![Placed top level](runs/hzm_top_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed on their floorplans, and the top has been routed globally. Clock
trees, detailed routing, GDS and the whole sign-off run are not done yet.
The layout figures below come from the build of commit 2eb0dfa, whose flow
and RTL are unchanged since, and the bench and mutant figures from the
sign-off command's runs on the same RTL.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup closed at SS with OCV, every mode | WNS >= 0 | placed, ideal clocks, `func`: partition +45.7 ps, top -1.4 ps; no clock tree or routing yet | `runs/bank_place.rst`, `runs/top_place.rst` |
| Hold closed at SS and FF | WNS >= 0 | placement estimate at SS: partition 17.9 ps, top 15.5 ps; FF not run | same |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; early sign-off passes | CI `hzm_*-early` |
| Starting utilization | 53% partition, 50% top region | 54.1% partition, 48.0% top region | `runs/runs.rst` |
| SLVT share | at most 35% of cells | 20.1% partition, 20.8% top | `runs/runs.rst` |
| Channel width | at most 10 um | 10 um north and south of every bank | `doc/floorplan.rst` |
| Channel track use | under about 60% | 58% to 68% next to the top region, 7,878 overflows | `runs/top_groute.rst` |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | not measured | |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit` |
| Hit latency | at most 16 cycles | 14 | `hzm_tb +test=latency` |
| Peak workload rate | about 3.6 (derived) | 3.364 accepted tests per cycle | `hzm_tb +test=workload` |
| Power-sequence simulation on the final netlist | passes | not run (no final netlist) | |
| Cells | about 24,000 partition, 15,000 top | 25,282 and 44,602 placed | `runs/runs.rst` |
| Mutants | 85% of 30, 70% of 20 | top 27/30 and 18/20, partition 27/30 and 20/20 | `runs/mutants.rst` |

## Open items

These are the open items at this commit, each with its record:

* The channels next to the top region use 58% to 68% of their tracks in
  global route, against the plan's 60%, and the top still routes globally
  with 7,878 overflows (`runs/top_groute.rst`, design-review R7).
* The top synthesizes to 42,566 cells, about three times the plan's 15,000,
  so the die is 949.86 x 81.00 um (11.7:1) instead of about 9:1
  (`runs/top_place.rst`).
* The top's placed setup slack is -1.4 ps at SS before the clock tree, on the
  synchronized bank reset's fan-out.
* The peak workload accepts 3.364 tests per cycle against the derived 3.56.
  The partition's three-cycle starvation guard for write-back and fill beats
  costs the difference, and a limit of eight cycles gave 3.553 in a trial
  copy (`runs/workload_rate.rst`). The limit is not changed yet.
* No clock tree, routing, GDS, hand-off views or UPF exist yet, so every
  sign-off check that reads a routed database is listed in `signoff/pending`.
  The project's own scan shift simulation, power-sequence simulation and
  flat timing are not written yet.
* Two surviving mutants touch the pseudo-LRU order and one the write-back
  starvation guard. The specification fixes neither, so no port-level test
  can catch them (`runs/mutants.rst`).

## Using the repository

You need the tools of the machine image: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, rumur (Debian package `rumur`) and the `signoff` command, which is
the project's sign-off tool. Only its SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the bench and the mutants of
both levels through `signoff`, the partition flow through placement with its
gate, the floorplan and scan check, and the early sign-off runs, and ends
with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, as above (about 11 minutes) |
| `make place-bank` | synthesizes and places the partition and writes its views |
| `make place-top` | synthesizes and places the top with the partition's views |
| `make groute-top` | global route of the top and the channel report |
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
