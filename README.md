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
built from RTL with the flow of commit e0363ad (its final database unchanged
by the flow up to commit 0603e48), gives SIGNOFF PASS with 28 checks passed
(`signoff run signoff/hzm_bank.toml --record`, recorded in
`runs/signoff.csv`). The top (`hzm_top`), built with the flow of commit
0603e48 on that partition, gives SIGNOFF FAIL with 28 checks passed: hold
misses by up to 10.9 ps (shift mode, FF) and two clock pins exceed the slew
limit at TT. Every figure below for either level comes from these two builds
(`runs/closure_third_pass.rst`) unless it names another run.

**RTL freeze:** the RTL stands frozen at commit eabec7c, which registers the
clamp control beside each bank. A later RTL change needs a reason from a
report, a review or a failing test. The sign-off comparison of the top with
its RTL was fixed in synthesis instead, which now keeps the names of the top's
small register arrays and state registers (commit 73c932e), and the top's rtl check passes in its sign-off run of `runs/closure_third_pass.rst`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | about 9:1; at most 10,600 um2 partition, 76,000 um2 top, aspect 8.5 to 9.5 | partition 145.26 x 71.28 um, 10,354 um2; top 815.94 x 91.26 um, 74,463 um2, 8.94:1 (sign-off runs) | `runs/closure_third_pass.rst` |
| Setup closed at SS with OCV, every mode | WNS >= 0 | partition +11.9 ps; top +3.8 ps in every mode (sign-off runs) | `runs/closure_third_pass.rst` |
| Hold closed at SS and FF | WNS >= 0 | partition +2.8 ps; top -3.0 ps at FF in `func` (20 endpoints), -4.4 ps at TT and -10.9 ps at FF in `shift` (66 endpoints) (sign-off runs) | `runs/closure_third_pass.rst` |
| Flat timing across the hierarchy | passes | FAIL in 4 of 6 runs: SS setup -25.8 ps in `func` and `bank_off`, FF hold -9.4 ps in `func` and `shift` | `check/flat_timing.sh`, `runs/closure_third_pass.rst` |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; early sign-off passes | CI `hzm_*-early` |
| Starting utilization | 53% partition, 50% top region | 53.0% partition, 50.2% top region | `check/targets.sh`, `runs/closure_third_pass.rst` |
| SLVT share | at most 35% of cells | 19.6% partition, 19.9% top (final databases) | `check/targets.sh` |
| Channel width | at most 10 um | 9.99 um (37 rows) north and south of every bank | `doc/floorplan.rst` |
| Channel track use | under about 60% | 24.5% to 49.8% of M2, M4 and M6 at each channel's busiest cut, no overflow (global route) | `make groute-top`, `runs/closure_third_pass.rst` |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | partition 0.318% at the named workload (0.308% in sign-off); top 1.592% at the named workload (1.409% in sign-off) | `check/targets.sh`, `runs/closure_third_pass.rst` |
| Clock-pin slew | 60 ps at TT | partition passes in sign-off; top 129.7 ps on 2 of 11,059 pins (the power controller's clock synchronizer) | `runs/closure_third_pass.rst` |
| Clock alignment of the partitions | within 50 ps of the top's registers | the partitions' registers +80.7 to +97.8 ps after the top's mean, the four within 17.1 ps of each other | `check/targets.sh` |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit` |
| Hit latency | at most 16 cycles | 14 | `hzm_tb +test=latency` |
| Peak workload rate | at least 3.34 (derived with the starvation hold) | 3.364 accepted tests per cycle | `hzm_tb +test=workload` |
| Power-sequence simulation on the final netlist | passes | passes (2 runs, 5,864 results) | `check/power_sim.sh` |
| Scan shift through every chain | passes | 28 chains on the final netlists | `check/scan_shift.sh` |
| No control output unknown after reset | passes | both levels pass on the final netlists | `check/reset_sim.sh` |
| Cells | about 24,000 partition, 15,000 top | partition 25,759 synthesized (4,080.8 um2 placed); top 42,482 synthesized (7,766.4 um2 placed), under the size bar of 45,000 | `runs/closure_third_pass.rst` |
| Mutants | 85% of 30, 70% of 20 | partition 28/30 and 20/20, top 28/30 and 18/20 (function checks) | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | partition passes (sign-off); top passes | `signoff --only coverage` |

## Open items

These are the open items at this commit, each with its record
(`runs/closure_third_pass.rst`) and its row in `signoff/pending`:

* The top's hold: -3.0 ps at FF in `func` on 20 endpoints (worst
  `u_bank3/lb_data[56]` into the third bank port), and -10.9 ps at FF in
  `shift` on 66 endpoints (worst `axi_bresp[1]`), since the ECO mends hold on
  the flow's constraints, not on the shift mode's port budget.
* The top's clock-pin slew: 129.7 ps at TT on the two flops of
  `u_pm_ctrl/u_sync_clock`, hung on a trunk net by the tree stage.
* Flat timing fails in 4 of 6 runs (SS setup -25.8 ps on `axi_rdata` into
  `u_axi_rd`, FF hold -9.4 ps out of the fourth partition).
* Clock alignment: the partitions' registers sit 81 to 98 ps after the top's
  mean, against 50 ps. The top's tree was balanced to the early partition
  views, whose latency is 6.3 ps above the routed views' at SS.
* `check/targets.sh` finds the UPF's isolation control nets
  (`g_bank[N].u_port/clamp_pass`) on no signal net of the top's final
  database; the cause is not traced yet.
* The top's picture at its full width shows outlines only; the top region is
  drawn at a larger scale beside it (`runs/hzm_top_region.png`).
* `make -j2 signoff` has not been run from a clean checkout in one go. This
  build's stages, started by hand in the same order from an empty build
  folder, took about 6 h 25 min with five restarts of the top's stages; the
  stage times are in the record.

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
