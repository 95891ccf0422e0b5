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

![The routed top with each partition's cells](runs/hzm_top_block.png)

**Status: partition signed off and released; the top is not yet signed off.**
Both levels sit on the outline of about 9:1 that the floorplan page derives:
a partition of 145.26 x 71.28 um and a top die of 815.94 x 91.26 um
(8.94:1). The release build (`runs/release_build.rst`) started `make -j2
signoff` from an empty build folder at commit 56fe7ae. The partition
(`hzm_bank`) came out of it with the same figures as before and gives
SIGNOFF PASS with 29 checks passed, also under the release bars
(`signoff run signoff/hzm_bank.toml --release`, flow of commit 619e566). The
top (`hzm_top`) stopped in that build's global route and ECO stages, and
its ECO route still stops on one pin without an access point at commit
f85d9c6, so the release build has no final top. The top's figures below come from the build of
commit 85fe1e5 (`runs/closure_fourth_pass.rst`), which gave SIGNOFF FAIL
with 29 checks passed: one channel register's clock pin saw 60.004 ps of
transition at TT against 60 ps.

**RTL freeze:** the RTL stands frozen at commit eabec7c, which registers the
clamp control beside each bank. A later RTL change needs a reason from a
report, a review or a failing test. The sign-off comparison of the top with
its RTL was fixed in synthesis instead, which now keeps the names of the top's
small register arrays and state registers (commit 73c932e), and the top's rtl check passes in its sign-off run of `runs/closure_fourth_pass.rst`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | about 9:1; at most 10,600 um2 partition, 76,000 um2 top, aspect 8.5 to 9.5 | partition 145.26 x 71.28 um, 10,354 um2; top 815.94 x 91.26 um, 74,463 um2, 8.94:1 (sign-off runs) | `runs/closure_third_pass.rst` |
| Setup closed at SS with OCV, every mode | WNS >= 0 | partition +11.9 ps; top +7.1 ps in every mode (sign-off runs) | `runs/closure_fourth_pass.rst` |
| Hold closed at SS and FF | WNS >= 0 | partition +2.8 ps; top +10.8 ps in every mode (sign-off runs) | `runs/closure_fourth_pass.rst` |
| Flat timing across the hierarchy | passes | FAIL in 1 of 6 runs: hold -2.5 ps at FF in `shift` on 5 AXI inputs; the other five pass (func SS setup +7.1 ps, FF hold +2.9 ps) | `check/flat_timing.sh`, `runs/closure_fourth_pass.rst` |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; early sign-off passes | CI `hzm_*-early` |
| Starting utilization | 53% partition, 50% top region | 53.0% partition, 50.2% top region | `check/targets.sh`, `runs/closure_third_pass.rst` |
| SLVT share | at most 35% of cells | 19.6% partition, 19.3% top (final databases) | `check/targets.sh` |
| Channel width | at most 10 um | 9.99 um (37 rows) north and south of every bank | `doc/floorplan.rst` |
| Channel track use | under about 60% | 24.5% to 49.8% of M2, M4 and M6 at each channel's busiest cut, no overflow (global route) | `make groute-top`, `runs/closure_third_pass.rst` |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | partition 0.318% at the named workload (0.308% in sign-off); top 1.611% at the named workload (1.426% in sign-off) | `check/targets.sh`, `runs/closure_fourth_pass.rst` |
| Clock-pin slew | 60 ps at TT | partition passes in sign-off; top 60.004 ps on 1 of 11,059 pins (`g_bank[1].u_port/line_data[63]`), 0.004 ps over; every other pin within it | `runs/closure_fourth_pass.rst` |
| Clock alignment of the partitions | within 50 ps of the top's registers | the partitions' registers -1.1 to +11.1 ps from the top's mean; their clock pins within 12.2 ps of each other | `check/targets.sh`, `runs/closure_fourth_pass.rst` |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit` |
| Hit latency | at most 16 cycles | 14 | `hzm_tb +test=latency` |
| Peak workload rate | at least 3.34 (derived with the starvation hold) | 3.364 accepted tests per cycle | `hzm_tb +test=workload` |
| Power-sequence simulation on the final netlist | passes | passes (2 runs, 5,864 results) | `check/power_sim.sh` |
| Scan shift through every chain | passes | 28 chains on the final netlists | `check/scan_shift.sh` |
| No control output unknown after reset | passes | both levels pass on the final netlists | `check/reset_sim.sh` |
| Cells | about 24,000 partition, 15,000 top | partition 25,759 synthesized (4,080.8 um2 placed); top 42,482 synthesized (7,897.8 um2 placed), under the size bar of 45,000 | `runs/closure_fourth_pass.rst` |
| Mutants | 85% of 30, 70% of 20 | partition 28/30 and 20/20, top 28/30 and 18/20 (function checks) | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | partition passes (sign-off); top passes | `signoff --only coverage` |

## Open items

These are the open items at this commit, each with its record and, where a
check or target misses, its row in `signoff/pending`:

* The top's release build has not ended. Its global route stage stopped on
  a router error (GRT-0183) after repair split a scan enable net round a
  partition, its ECO's search for the registers behind the data inputs did
  not end, its port hold margin took away the clock's setup uncertainty on
  those registers, and its ECO route stopped on a pin without an access
  point (DRT-1231). The first three are fixed in the flow and were seen to
  work in that build. The fourth stands: the ECO's retry, which frees the nets of that
  pin's cell, ran and the pin still had no access point, so the cause lies
  in the split buffers placed beside it (`runs/release_build.rst`).
* The top's ECO held hold at +11.2 ps at FF in its own terms, but the
  registers behind the AXI inputs kept only about +11 ps against the 13.3 ps
  that flat timing's earlier reference asks, because their functional setup
  at SS leaves about 13 ps. The port margin is therefore not expected to
  clear flat timing alone.
* Flat timing failed in 1 of 6 runs on the build of commit 85fe1e5: hold
  -2.5 ps at FF in `shift` on five AXI inputs into `u_axi_rd`. The ECO now
  gives the registers behind the data inputs 8 ps more hold margin, which
  the release build will measure.
* The top's clock-pin slew was 60.004 ps at TT against 60 ps on the build
  of commit 85fe1e5; the tree stage now caps a channel leaf at 32 registers,
  and the release build will measure it.
* `make -j2 signoff` has not yet run through in one go: the release build
  ran on from each stop. Stage times so far are in `runs/release_build.rst`.
* The hand-off views, IR maps and pin orders are to be written again from
  the top's release build; `doc/integration.rst` gives the figures of the
  build of commit 85fe1e5.

## Using the repository

You need the tools of the machine image: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, rumur (Debian package `rumur`) and the `signoff` command, which is
the project's sign-off tool. Only its SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the bench, the mutants and the
coverage of both levels through `signoff`, the partition flow through placement with its
gate, the floorplan and scan check, and the early sign-off runs, and ends
with a line of passed and failed steps. It passed all 8 steps on commit
619e566 in a clean clone with an empty HOME (473 s).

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
