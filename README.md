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

**Status: partition signed off, top open.** Both levels sit on the outline of
about 9:1 that the floorplan page derives: a partition of 145.26 x 71.28 um
and a top die of 815.94 x 91.26 um (8.94:1). The partition (`hzm_bank`),
built from RTL with the flow of commit e0363ad, gives SIGNOFF PASS with 28
checks passed (`signoff run signoff/hzm_bank.toml --record`, recorded in
`runs/signoff.csv`, `runs/closure_third_pass.rst`). The top (`hzm_top`) is
being rebuilt on that partition; its last whole sign-off run is still the
build of commit e036e4d on the old outline of 951.48 x 80.46 um
(`runs/top_second_pass.rst`), and its figures below are marked so.

**RTL freeze:** the RTL stands frozen at commit eabec7c, which registers the
clamp control beside each bank. A later RTL change needs a reason from a
report, a review or a failing test. The sign-off comparison of the top with
its RTL was fixed in synthesis instead, which now keeps the names of the top's
small register arrays and state registers (commit 73c932e).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | about 9:1; at most 10,600 um2 partition, 76,000 um2 top, aspect 8.5 to 9.5 | partition 145.26 x 71.28 um, 10,354 um2 (sign-off run); top 815.94 x 91.26 um, 74,463 um2, 8.94:1 (trial placement) | `runs/closure_first_pass.rst` |
| Setup closed at SS with OCV, every mode | WNS >= 0 | partition +11.9 ps in `func` (sign-off, `runs/closure_third_pass.rst`); top -116.0 ps in `func`, -84.1 ps in `bank_off` (sign-off, old outline, e036e4d) | `runs/closure_first_pass.rst`, `runs/top_second_pass.rst` |
| Hold closed at SS and FF | WNS >= 0 | partition +2.8 ps (sign-off, `runs/closure_third_pass.rst`); top -66.7 ps at SS and -52.4 ps at FF (sign-off, old outline, e036e4d) | same |
| Flat timing across the hierarchy | passes | FAIL in all six runs of the build of e036e4d (old outline); not run on the new outline | `check/flat_timing.sh`, `runs/top_second_pass.rst` |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; early sign-off passes | CI `hzm_*-early` |
| Starting utilization | 53% partition, 50% top region | 53.0% partition, 50.1% top region (trial placement) | `check/targets.sh`, `runs/closure_first_pass.rst` |
| SLVT share | at most 35% of cells | 18.2% partition (routed), 21.0% top (trial placement) | `check/targets.sh` |
| Channel width | at most 10 um | 9.99 um (37 rows) north and south of every bank | `doc/floorplan.rst` |
| Channel track use | under about 60% | 20.0% to 52.5% of M2, M4 and M6 (global route of e036e4d, old outline) | `make groute-top`, `runs/top_second_pass.rst` |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | partition 0.318% at the named workload (0.308% in the sign-off run); top 3.705% at the named workload (3.265% VDD, 2.936% VSS in the sign-off run, old outline, e036e4d); the new grid reads 1.04% and 1.20% in an offline evaluation after the tree, an estimate | `runs/closure_first_pass.rst`, `runs/top_second_pass.rst` |
| Clock-pin slew | 60 ps at TT | partition 31.2 ps (sign-off); top 114.4 ps (old outline, e036e4d) | same |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit` |
| Hit latency | at most 16 cycles | 14 | `hzm_tb +test=latency` |
| Peak workload rate | at least 3.34 (derived with the starvation hold) | 3.364 accepted tests per cycle | `hzm_tb +test=workload` |
| Power-sequence simulation on the final netlist | passes | passes on the final netlists of the build of e036e4d (5,864 results); not run on the new outline | `check/power_sim.sh` |
| Scan shift through every chain | passes | 28 chains on the final netlists of e036e4d; the chains reordered along the clock tree shift in simulation on the tree stage's netlists of both levels | `check/scan_shift.sh` |
| No control output unknown after reset | passes | both levels pass on the build of e036e4d | `check/reset_sim.sh` |
| Cells | about 24,000 partition, 15,000 top | partition 25,759 synthesized, 28,966 routed (4,293.4 um2); top 42,488 synthesized, 44,602 placed (trial) | `runs/closure_first_pass.rst` |
| Mutants | 85% of 30, 70% of 20 | partition 28/30 and 20/20, top 28/30 and 18/20 (function checks) | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | partition passes (sign-off); top passes | `signoff --only coverage` |

## Open items

These are the open items at this commit, each with its record:

* The top has not yet been taken through routing and sign-off on the new
  outline. Its trial reached the global route, and its next run takes the
  partition's routed views and the new grid.
* The top's global route stage ends on the new outline only since commit
  ade27d8, in 28 min. The router's callback crashed
  (`grt::GlobalRouter::addDirtyNet`) when the
  legalizer moved delay cells that had been created before the incremental
  route began, so every change to the netlist is now made inside one. The
  slew repair after the hold mending then stopped on EST-0104, and at the
  top it now judges on placement estimates. The trial's stage of commit
  ade27d8 then ended at -23.2 ps of setup at SS and -7.7 ps of hold at FF,
  one endpoint each, against -99.8 ps and -44.7 ps in the build of commit
  e036e4d. The trial was not routed in detail.
* The top's clock reaches the partitions' pins at about 437 ps and its
  registers at about 690 ps at SS. With 5% OCV on each side of paths that
  share only the stretch up to the clock mux, the top's input ports need
  about 100 ps of hold delay (`axi_rdata`, `req_data`). A faster trunk would
  cut that.
* The rtl check's cause is fixed in synthesis, and the IR drop's in the
  grid and bump plan. Neither has been signed off on a final netlist yet.
* The hold mending cell (HB4xp67) adds up to 115 ps at SS, so endpoints
  with less than 165 ps of setup slack are left to the ECO stage.
* The partition's detailed route took 52 min on 7 threads beside the top's
  stages, and the partition 74 min from synthesis to its timing views
  (`runs/closure_third_pass.rst`).
* `make -j2 signoff` has not yet been run from a clean checkout on this
  flow, so its wall time is not known.

## Using the repository

You need the tools of the machine image: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, rumur (Debian package `rumur`) and the `signoff` command, which is
the project's sign-off tool. Only its SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the bench, the mutants and the
coverage of both levels through `signoff`, the partition flow through placement with its
gate, the floorplan and scan check, and the early sign-off runs, and ends
with a line of passed and failed steps. It passed all 8 steps on commit
ea135c9 in a clean clone with an empty HOME (992 s).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, as above (about 17 minutes) |
| `make place-bank` | synthesizes and places the partition |
| `make final-bank` | the partition's clock tree, routing, fill, netlist, SPEF and GDS |
| `make abstract-bank` | the partition's LEF and Liberty for SS, TT and FF, each in a session of its own |
| `make early-bank` | the same views from the partition's clock tree stage, in `build/hzm_bank/early/`, which the top's stages read up to its detailed route |
| `make place-top` | synthesizes and places the top with the partition's early views |
| `make final-top` | the top's clock tree and routing on the early views, then its ECO and GDS on the routed partition's views, once `check/same_views.sh` finds the two layout views equal |
| `make groute-top` | the top's channel report at its global route |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, one pin-order file per edge) in `build/views/` |
| `make -j2 signoff` | every level to GDS, the top's stages beside the partition's routing, `signoff` on each, and the project's own checks |
| `make ir-maps` | drop maps of every supply from the last sign-off runs, in `build/views/ir/` |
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
