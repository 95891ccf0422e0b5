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

**Status: release 1.0 gave SIGNOFF PASS at both levels. Four faults of its RTL have since been mended (`runs/rtl_repair_build.rst`, `runs/drain_ack_build.rst`). On the repaired RTL, laid out again for hold across the partitions' boundaries (`runs/boundary_hold_build.rst`), both levels give SIGNOFF PASS (partition 28 checks, top 30 checks, flow of commit f6b9a3a), and the project's scan, reset, power-sequence, flat timing (all six runs) and target checks pass on their final netlists. `signoff/pending` is empty.**

## Release 1.0

Release 1.0 is commit 7f2cece. The repository has no remote to push
a tag to, so no `v1.0` tag is given. The release build started `make -j2
signoff` at 05:26 on 2026-12-23 from an empty build folder at commit
56fe7ae. It stopped in the top's global route and ECO stages, and each stop
was fixed in the flow and the build continued from the stage that had
changed (`runs/release_build.rst`), so it ended at 17:34 rather than in one
run of about three hours. Its last pass, with the flow of commit 8c89cbf,
gave SIGNOFF PASS for `hzm_bank` (28 checks passed) and `hzm_top` (30
checks passed) with `--record`, and `check/scan_shift.sh`,
`check/reset_sim.sh`, `check/power_sim.sh`, `check/flat_timing.sh` (all six
runs) and `check/targets.sh` passed on its final netlists. `signoff run
--release` then gave SIGNOFF PASS for `hzm_bank` (29 checks passed) and
`hzm_top` (31 checks passed). The partition's outline is 145.26 x 71.28 um
and the top's die 815.94 x 91.26 um (8.94:1).

The RTL of release 1.0 was frozen at commit eabec7c. Four faults that
failing tests showed were mended after it: the power-down cut, the
assertion of both resets, tests decided behind a failed write-back
(`runs/rtl_repair_build.rst`), and the drain acknowledge that a core reset
withdrew (`runs/drain_ack_build.rst`). The RTL now stands at commit
4f9a626, and a later RTL change needs a reason from a report, a review or a
failing test.

The third layout of the repaired RTL moved one clock leaf in the top's ECO
(`ECO_CLOCK_MOVES` in `flow/scripts/route_eco.tcl`, set in the Makefile of
commit d4c2057). The current clock tree stage balances the port registers'
leaves itself, so the option stays in the script and the flow leaves it
unset.

## Targets

The figures with commit f6b9a3a come from the boundary hold build
(`runs/boundary_hold_build.rst`) on the repaired RTL: `make -j2 signoff
SIGNOFF_ARGS=--record` ran the partition's ECO again (its database came out
the same), wrote its views again and signed it off, and laid the top out
again from its ECO stage. "Sign-off" means the `signoff` runs of that build,
and the project's own checks ran by hand on the same final netlists. Figures
with older commits come from runs named in `runs/`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Outline | about 9:1; at most 10,600 um2 partition, 76,000 um2 top, aspect 8.5 to 9.5 | partition 145.26 x 71.28 um, 10,354 um2; top 817.56 x 91.26 um, 74,611 um2, 8.96:1 | sign-off | f6b9a3a |
| Setup at SS with 5% OCV, every mode | WNS >= 0 | partition +11.9 ps; top +7.1 ps (`func` and `bank_off`), +955.6 ps (`shift`) | sign-off | f6b9a3a |
| Hold at SS and FF, every mode | WNS >= 0 | partition +15.5 ps (SS), +2.8 ps (FF); top +29.7 ps (SS), +9.9 ps (FF, `func`), +1.4 ps (FF, `shift`); across the partitions' boundaries +24.3 ps (FF) | sign-off | f6b9a3a |
| Flat timing across the hierarchy | passes | PASS in all 6 runs: worst hold +2.9 ps at FF (inside the partitions), +1.4 ps in `shift` at FF on the input ports, +16.2 ps across the partitions' boundaries; func SS setup +7.1 ps | `check/flat_timing.sh` | f6b9a3a |
| Port budgets | 400 ps request and result, 550 ps AXI | in the SDC of every mode; port skew 19.2 ps at SS against 50 ps | sign-off | f6b9a3a |
| Reset pins to their synchronizers and gated ports | 1 ns | timed to both stages of each synchronizer (recovery +868.3 ps at SS) and on to the gated ports (+24.8 ps at SS to `pm_off_ack` within its 400 ps) | sign-off | f6b9a3a |
| Starting utilization | 53% partition, 50% top region | 53.0% partition, 50.2% top region | `check/targets.sh` | f6b9a3a |
| SLVT share | at most 35% of cells | 19.6% partition, 19.9% top (final databases) | `check/targets.sh` | f6b9a3a |
| Channel width | at most 10 um | 9.99 um (37 rows) north and south of every partition | `check/targets.sh` | f6b9a3a |
| Static IR drop at 1.25x peak | 3% (2.0% top, 0.4% partition) | partition 0.318% at the named workload (0.308% in sign-off); top 1.583% at the named workload (VDD 1.400%, VDD_HZ 1.128%, VSS 1.183% in sign-off), with the partition's own drop added | sign-off, `check/targets.sh` | f6b9a3a |
| Clock-pin slew | 60 ps at TT | partition 33.6 ps, top 46.7 ps | sign-off | f6b9a3a |
| Slew and capacitance | 320 ps | partition worst 247.2 ps; top worst 272.3 ps at SS (`u_bank3/req_tag[4]`), no pin over | sign-off | f6b9a3a |
| Clock alignment of the partitions | within 50 ps of the top's registers | the partitions' registers -1.5 to +18.7 ps from the top's mean | `check/targets.sh` | f6b9a3a |
| Hit throughput | at least 3.99 tile tests per cycle | 4.0 | `hzm_tb +test=hit`, sign-off | f6b9a3a |
| Hit latency | at most 16 cycles without contention | 14 | `hzm_tb +test=latency`, sign-off | f6b9a3a |
| Update visible to a same-line test | in the next cycle | passes, with updates on consecutive cycles and gaps of 0 to 11 cycles | `hzm_tb +test=update`, sign-off | f6b9a3a |
| Peak workload rate | at least 3.1 (every test updating with full coverage and changing its entry) | 3.364 accepted tests per cycle with random functions; 3.24 with every test changing its entry | `hzm_tb +test=workload`, sign-off; a copy of the bench (`runs/workload_rate.rst`) | f6b9a3a, e18561c |
| Power-sequence simulation on the final netlist | passes | passes (2 runs, 17,647 results checked) | `check/power_sim.sh` | f6b9a3a |
| Scan shift through every chain | passes | 28 chains on the final netlists of both levels | `check/scan_shift.sh` | f6b9a3a |
| No control output unknown after reset | passes | both levels pass on the final netlists | `check/reset_sim.sh` | f6b9a3a |
| Cells | about 24,000 partition, 15,000 top; top under 45,000 | partition 25,759 synthesized (26,879 placed); top 42,691 synthesized (51,062 placed) | sign-off | f6b9a3a |
| Mutants | 85% of 30, 70% of 20 | partition 28/30 and 20/20; top 28/30 and 18/20 | sign-off | f6b9a3a |
| Coverage | 90% of lines and branches | partition 99.7% of lines, 99.6% of branches; top 99.4% and 99.3% | sign-off | f6b9a3a |

## Open items

`signoff/pending` is empty. These items remain open:

* Hold in `shift` at FF stands at +1.4 ps on the input ports (`axi_rid[0]`
  into `u_axi_rd/response_id[0]`), in sign-off and in flat timing alike, and
  flat timing reads +2.9 ps at FF inside the partitions, where the
  partition's sign-off reads +2.8 ps.
* The partition's fast Liberty view gives each output its earliest arrival,
  for hold, so setup at FF through it is optimistic by 6.3 to 9.4 ps
  (`doc/integration.rst`); setup is a target at SS. The early views, which
  the top reads up to its detailed route, keep the latest arrival, so the
  hold repair before the top's ECO sees the boundary paths that much
  better than the ECO does.
* The synchronizers clear on the falling edge of the reset in RTL
  simulation, so a bench must not hold a reset low from time 0.
* A test of a surface whose write-back failed is answered ambiguous from two
  cycles after the B response until the descriptor is loaded again, even
  where the bank did not decide it against a line read again.
* The power-down drain waits for every packet accepted before the cut, so it
  waits while `res_ready` holds results back.

* `make signoff` has not yet run through from an empty build folder in one
  go. The release build ran on from each of its stops with the finished
  stages kept. The latest build ran the partition's ECO and later stages
  again and the top from its ECO stage, with the earlier stages kept.
* The ECO still splits about 100 nets with about 270 buffers on the top
  before its route, most of them leaves of the scan enable tree of about 100
  loads each, whose routed slew passes the ECO's bar of 250 ps where the
  global route's estimate stood under the repair's bar, and 24 more nets
  with 52 buffers after its full route.
* The routed stages shared with the partition (`route_eco.tcl`,
  `eco_tune.tcl`, `final.tcl`) still read the SDC before the extracted
  wires, so the port budgets' reference register is chosen on estimated
  clock wires there; only the top's `eco_hold.tcl` reads it again after the
  wires. The final stage's report of the latest layout read -24.6 ps of
  setup at SS where sign-off read +7.1 ps.
* Every change to a script that both levels share runs the partition's
  later stages again. Commit 4b324e0 changed only comments in
  `flow/scripts/route_eco.tcl` after the latest layout, so a build at it
  runs the ECO of both levels again; the partition's ECO ran once with
  those comments and gave the same database.
* The staging and partition SRAMs have only typical views in the kit, so the
  timing of their arcs at SS and FF, and every figure of the top that rests
  on the partition's abstract, are estimates (`doc/integration.rst`).

## Using the repository

You need the tools of the machine image: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
Verilator, rumur (Debian package `rumur`) and the `signoff` command, which is
the project's sign-off tool. Only its SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the bench, the mutants and the
coverage of both levels through `signoff`, the partition flow through placement with its
gate, the floorplan and scan check, and the early sign-off runs, and ends
with a line of passed and failed steps. It passed all 8 steps on commit
7d67ced in a clean clone with an empty HOME (892 s).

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
| `make ir-maps` | drop maps of every supply from the last sign-off runs, scaled to the named workload, in `build/views/ir/` (the release build's are `runs/ir_*.png`) |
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
