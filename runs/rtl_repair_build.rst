RTL repair build
================

Three faults of the RTL broke rules of the Interface page. Each was mended at
its cause, with a test in the testbench that failed on the design before the
mend, and the design was laid out again by a new run of the flow from an
empty build folder. The release layout was made by the flow alone, with no
ECO script or patch outside it, so there is none to keep beside the new one.

Faults and mends
----------------

Power-down cut
~~~~~~~~~~~~~~

``hzm_dispatch`` decided each packet from ``banks_on`` as it dispatched it,
and ``hzm_pm_ctrl`` dropped ``banks_on`` as soon as the synchronized drain
request arrived. Tests accepted long before, but still waiting for a bank
credit or a reorder-buffer entry, were answered ambiguous, and a flush that
reached dispatch in that window was answered while the banks still held
dirty lines of its surfaces. The power run failed on the old design with::

   BENCH FAIL: result port at cycle 7722: result 4213 is 0x0000, expected 0x0080 (tolerance TOL_EXACT)

The dispatch now counts the packets in the request register and the address
stages when it first sees the drain request. Those go to the banks, the
drain flush follows the last of them, and every later packet is handled as
banks-off. A flush after the cut waits for the drain flush to finish.

Reset assertion
~~~~~~~~~~~~~~~

The three reset synchronizers had no asynchronous clear, and the ports were
gated by the raw inputs, so a short pulse left the request port and the AXI
readies open in release cycles after which the core was reset, and a short
``pm_rst_n`` let ``pm_pwr_req`` rise again while ``pm_pwr_ack`` was 1. The
resets run failed with::

   BENCH FAIL: release edge 1 of an rst_n pulse over 0 edges: req_ready 1 bready 1 rready 1

``hzm_reset_sync`` clears both stages at once and releases through them. It
serves ``rst_n`` on ``clk`` and ``pm_rst_n`` on ``pm_clk`` and on ``clk``,
and its output gates the ports and the two power outputs.

Tests behind a failed write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed B response freed the pending entry that held the AR of a miss of
the same line, and the test waiting in the bank was decided against the old
line that the re-read returned. The errors run failed with::

   BENCH FAIL: result port at cycle 2491: result 140 is 0x0055, expected 0x00aa (tolerance TOL_TILE)

A miss held behind the write that fails now fills with its error flag set,
and the reorder buffer answers every test of a surface whose write-back
failed as ambiguous until the descriptor is loaded again, which covers
misses made after the response by tests accepted before it.

The three runs that carry the new tests (``power``, ``resets`` and
``errors``) pass on the repaired RTL, as do the other nine. The mutant check
on the RTL of commit 499f469 kept a survivor in the new wrapper (the first
stage of the sequencer's reset synchronizer held at 1, which releases the
sequencer one ``pm_clk`` edge early). The bench now holds ``pm_pwr_req`` and
``pm_off_ack`` low through the second edge after the release, and with that
stage held at 1 by hand the resets run fails::

   BENCH FAIL: pm_off_ack rose 2 edges of pm_clk after pm_rst_n was released, while the sequencer is still in reset

On the bench of commit 18377e4 the top's mutant check catches 28 of 30 and
18 of 20 (the same survivors as in ``runs/mutants.rst``), with 99.4% of lines
and 99.3% of branches covered.

The build
---------

``make -j2 signoff SIGNOFF_ARGS=--record`` started at 03:49 on 2026-12-24 at
commit e18561c, after the partition's stages had been built from an empty
build folder with the same partition inputs. The new ``scan_swap.tcl``, which
keeps the six synchronizer flops out of the chains, ran the partition's scan
stage again, and its database came out byte for byte the same, so no later
partition stage ran again.

The partition's sign-off of that chain passed, but it ran before the new
tests were merged. Run again with the repaired bench, its gate-level runs
failed from an all-ones start::

   fail synth/test=hit: fails from ones: BENCH FAIL: L2 at cycle 1: an AXI valid or ready of the master is high during rst_n

The partition's bench simulates the top as RTL, and a reset that is low from
time 0 gives the new synchronizers no falling edge, so they kept their start
value until the first clock edge. The bench now starts both resets high and
drops them at 0.1 ns (commit 18377e4), and the partition's sign-off then gave
SIGNOFF PASS with 28 checks passed and ``--record``.

The top synthesized to 42,705 cells (42,482 before). Its placement gate found
no unmatched constraint and no unconstrained endpoint. The crossing check of
the sign-off configuration, run on the placed database through a copy of the
configuration that points at it, passed 10 of 10 items with bits 58:0 of the
partitions' line bus searched.

.. list-table:: Top stages, against the release build
   :header-rows: 1

   * - Stage
     - Release build (8c89cbf)
     - This build (e18561c)
   * - global route, SS setup WNS
     - +6.0 ps
     - -31.3 ps
   * - global route, FF hold WNS
     - -18.6 ps
     - -18.9 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations
     - 0 violations, 1,820 s
   * - ECO after the flavor swaps, SS setup WNS
     -
     - +4.7 ps
   * - ECO after the hold mend, SS setup WNS
     -
     - -19.1 ps (TNS -19.1 ps), 1,088 delay cells

The ECO's lines were::

   5_2_route SS setup WNS -58.8 ps hold WNS -12.7 ps
   5_3_swapped SS setup WNS 4.7 ps hold WNS -12.7 ps
   5_3_mended SS setup WNS -19.1 ps hold WNS -14.2 ps
   5_3_mended FF setup WNS 178.3 ps hold WNS -45.5 ps

The release build's ECO placed about 740 delay cells and ended its hold mend
with setup met, so its step that trades each delay cell's speed between hold
and setup had no cell to judge. Here one endpoint missed setup after the
mend. That step times hold through each cell's pin with ``find_timing_paths
-through``, a filtered search. It printed nothing for 100 minutes, and a
backtrace of the process showed it in ``Search::findFilteredArrivals``. The
stage was stopped, and the top now sets a tuning margin that no cell falls
under (commit 4eab3ef), leaving the routed setup to ``eco_tune.tcl``, which
swaps flavors on failing paths and checks hold at their endpoints. The
partition's ECO keeps its margin of 25 ps.

The ECO then ran again from the detailed route::

   5_3_checked SS setup WNS -19.1 ps hold WNS 1.0 ps
   5_3_fine_without_margin SS setup WNS -19.1 ps hold WNS 21.0 ps
   5_3_fine_without_margin FF setup WNS 178.3 ps hold WNS -17.0 ps
   5_3_fine_without_margin setup TNS -19.1 ps hold TNS -17.2 ps
   eco: 292 flavor swaps, 1680 cells added, 2995 nets to reroute
   Error: route_eco.tcl, 918 eco: u_rob/result\[44\]\[12\]$_DFFE_PP_/SI has no access point and no held net on its cell

Its hold mend left one endpoint at -17.0 ps at FF and one at -19.1 ps of
setup at SS, where the release build ended at +11.2 ps and +4.8 ps. Its
route then stopped on a scan input of a reorder-buffer register that had no
access point, with no held net on the cell to route again, so the stage
failed and no final layout of the top was made. On the detailed route, read
again in a separate session with its extracted wires, the worst setup paths
at SS run from the partitions' line bus into the channel registers
(``u_bank0/lb_data[2]`` to ``g_bank[0].u_port/line_data[2]``, -24.0 ps), and
the worst hold paths at FF are the scan enable into the bank ports' scan
flops (-59.6 ps), which the ECO mends.

The ECO's timing part was then run again in a separate session, on a copy
of the detailed route with the top's ECO settings, up to the end of its hold
mend, and gave the same lines. The two misses are::

   -19.1 u_axi_wr/assembled[2]$_SDFFE_PP0P_/QN -> u_axi_wr/u_stage_ram/u_ram/wd_in[26]   (SS setup, clk)
   -17.0 axi_arready -> u_axi_rd/u_ar/read_pointer$_SDFFE_PN0P_/D                        (FF hold, scan_clk)

The setup miss ends on a write data pin of the staging SRAM, behind a delay
cell of the mend at the memory's pin (``mend_eco_733``, an HB4xp67_R of
190.4 ps) and one of the global route's hold repair (``hold15638``, 109.8
ps). It is the case that the skipped tuning step steps down, and the
routed-setup stage can take the delay cell to a faster flavor. The hold
miss is the shift-mode hold of an AXI input timed on ``scan_clk``, which
the release build met with its port hold margin. Neither stage was reached
in this build.

The second build
----------------

``make -j2 signoff SIGNOFF_ARGS=--record`` started at 10:03 on 2026-12-24
from an empty build folder at commit 91b043e. Its partition ECO and every
later stage ran with the scripts of commit a6e16a9, which adds the top's
stage ``eco_hold.tcl`` and keeps the path walk, the flavor step and the
swap loop of the ECO scripts in ``eco_timing.tcl``. The ECO of commit 4e83786
mends an endpoint without setup room for a delay cell on a side input of its
worst hold path, and frees the wires near a pin without an access point.

The partition's stages repeated the first build's figures. Its ECO added 19
cells, rerouted 25 nets to 0 violations and ended at +11.8 ps of setup at SS
and +1.6 ps of hold at FF. Its sign-off gave SIGNOFF PASS with 28 checks
passed (857 s), setup WNS +11.8 ps and hold WNS +2.9 ps, the figures of the
release build.

The top synthesized to 42,705 cells. Its global route had no overflow and
ended at -31.3 ps of setup at SS and -18.9 ps of hold at FF, and its detailed
route took 2,138 s on 14 threads with 0 violations, as in the first build.
The ECO's timing part gave::

   5_3_fine SS setup WNS -19.1 ps hold WNS -6.8 ps
   5_3_fine FF setup WNS 178.3 ps hold WNS -44.4 ps
   mend_checked: 256 delay cells named mend_check_*, 3 of them on a side input
   5_3_checked SS setup WNS -19.1 ps hold WNS 14.1 ps
   5_3_checked FF setup WNS 178.3 ps hold WNS -20.2 ps
   5_3_fine_without_margin FF setup WNS 178.3 ps hold WNS -0.2 ps
   5_3_fine_without_margin setup TNS -19.1 ps hold TNS -0.2 ps
   eco: 292 flavor swaps, 1683 cells added, 3000 nets to reroute
   eco: 32808 kept nets free to move, 0 nets detached, 16874 held in place, 0 rules lifted

The ``checked`` lines count the hold margins of the mend (12 ps, and 8 ps
more behind the data inputs); without them one endpoint stayed at -0.2 ps
at FF, so the read pointer of the AR channel's buffer, which the first build
left at -17.0 ps, now lies at -0.2 ps or above. Three of the 256 cells went
on a side input.

The stepped route of the changed nets stopped once on a pin without an access
point (``u_addr/first_tiles[152]``, scan enable), freed 100 nets on and beside
that cell, and ran again::

   eco: first pass 12397 violations, 2031 s
   eco: pass 1 5005 violations, 2899 s
   eco: pass 2 4877 violations, 2932 s
   eco: pass 3 4854 violations, 2939 s
   ...
   eco: pass 9 4854 violations, 2939 s
   Error: route_eco.tcl, 993 eco: the route ended with 3687 violations on rewired nets

Of the 4,854 markers, 2,276 were shorts between two nets, 1,595 end-of-line
keep-outs and 477 metal spacings, on M2 (993 of the shorts), M3 and M4. They
lay along the whole die, most between x = 350 and 450 um in the top region,
so the changed nets did not fit round the held wires of the others, and the
repair passes after the third removed none. The top's ECO now drops every
signal wire after its timing changes and routes the level again from a new
global route with the settings of the route stages (``ECO_FULL_ROUTE=1``,
commit e1b18c3). The stage ran again from the detailed route at 14:22, on
14 threads, with the same timing lines up to the route. The new global route
had no overflow, and the detailed route ended with 0 violations after 2,092 s
(3,393 s for the whole stage)::

   5_3_eco SS setup WNS -42.2 ps hold WNS 16.3 ps
   5_3_eco FF setup WNS 178.3 ps hold WNS 4.2 ps
   5_3_eco setup TNS -3019.2 ps hold TNS 0.0 ps

The new wires cost setup: the stepped route would have kept the old wires
of every net but the changed ones. ``eco_check.tcl``, which now checks the
whole die, found 626 markers that the router had not counted, left to
sign-off's DRC (241 s). ``eco_tune.tcl`` then swapped 232 cells to faster
flavors in its 8 rounds::

   5_3_tuned SS setup WNS -9.1 ps hold WNS 16.3 ps
   5_3_tuned FF setup WNS 178.3 ps hold WNS 4.2 ps
   5_3_tuned setup TNS -26.8 ps hold TNS 0.0 ps

Its last four rounds swapped one cell each, on the path from
``g_bank[0].u_port/line_kind[0]`` to the flush counters
``u_flush/remaining[0][*]``, which crosses from bank 0's port to the centre
and still had four cells in the L flavor. The setup recovery now continues
for 12 more rounds in ``eco_hold.tcl`` before that stage recovers hold
(commit 01786c9), and the stage ran from the tuned database::

   5_4_setup SS setup WNS 2.2 ps hold WNS 16.3 ps
   eco_hold: 18 slower flavors kept for hold under 12 ps
   5_3_held SS setup WNS 2.2 ps hold WNS 16.3 ps
   5_3_held FF setup WNS 178.3 ps hold WNS 5.1 ps
   5_3_held setup TNS 0.0 ps hold TNS 0.0 ps

The setup part swapped 8 cells and found none to swap after its eighth
round, so it ended 2.8 ps under its target of 5 ps. The ``5_3_held`` lines
are those of the stage's result, ``5_4_hold``.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

The final stage took ``5_4_hold`` (154 s), and the top's sign-off gave
SIGNOFF FAIL on three checks. The crossing check passed 10 of 10 items, with
only bits 63:59 of the partitions' line bus named in its static entry, and
equivalence, LVS, routing, IR drop, the bench and gate-level simulation
passed. The misses::

   fail slew/func/SS: 30 pins over; worst g_bank[0].u_port/place10653/A 0.3883 ns (at most 0.32)
   fail setup/func/SS: -0.008418 ns (at least 0), axi_rdata[81] to u_axi_rd/response_data[81]$_DFF_P_/D; 95 of 23562 endpoints miss, by 0.4078 ns in all
   fail port_skew/func/SS/clk: 0.071165 ns (at most 0.05), u_axi_rd/response_id[0]$_DFF_P_/CLK at 0.7709, mean 0.6997; 7 of 1558 port registers over

The same misses stand in ``bank_off`` and, for slew, in ``shift``; port skew
also fails at TT (55.6 ps). Sign-off read hold WNS +7.9 ps and a cell area
of 8,034.5 um2; the run took 2,394 s.

The project's checks then ran on the final netlists of both levels: scan
shift PASS (28 chains, 349 s), reset PASS (both levels, 28 s), power sequence
PASS (2 runs, 11,546 results checked, 771 s), targets PASS (112 s) and flat
timing PASS in all 6 runs. Flat timing, which reads the flow's SPEF of each
level, gave::

   RESULT func SS setup WNS 2.2 ps TNS 0.0 ps
   RESULT func FF hold WNS 2.9 ps TNS 0.0 ps
   RESULT shift FF hold WNS 1.5 ps TNS 0.0 ps

The sign-off extracts the wires itself and read -8.4 ps of setup on the same
netlist. The targets check read 20.1% SLVT cells on the top, channels of
9.99 um, 1.634% of IR drop at the named workload and the partitions' clocks
within 14.3 ps of the top's mean; the top's die is 817.02 x 91.26 um.
Flat timing and targets ran by hand with the build's final files, beside the
``make`` that was still in its power-sequence check.

The pictures of that layout were replaced by those of the third layout below.

* Slew: three buffers of the long wire from bank 0's port towards the flush
  unit (``place10653``, ``place10626``, ``place10635``, 384 to 388 ps at
  their inputs) and 27 scan enable pins of bank 0's line buffer and the read
  unit (322 to 339 ps). Their wires are new: the full route chose their
  layers afresh, and no stage after it repairs slew.
* Port skew: seven port registers of the read unit take the clock up to
  71.2 ps after the mean of the port registers, against 38.2 ps in the
  release build. The full route had also routed the clock tree's wires
  again, which was taken for the cause; the next layout kept those wires and
  still read the same registers late, so the cause lies in the tree itself
  (section "The third layout of the top").
* Setup: the input budgets count from the mean clock arrival at the port
  registers, so the AXI inputs into the read unit, behind their hold cells,
  lose what the skewed tree gives them. The flow's last stage read +2.2 ps
  of setup; the 10.6 ps between the two readings were traced later to the
  reference register of the port budgets (section "The third layout of the
  top").

The build ran on from each changed stage with ``make -o`` on the input
records of the two ECO stages, so that the partition's ECO did not run again
for a branch of ``route_eco.tcl`` that it does not take: the partition's ECO
ran with the scripts of commit a6e16a9, the top's with those of commit
e1b18c3, and the stages from ``eco_hold.tcl`` on with those of commit
01786c9, which moves ``eco_tune.tcl``'s loop into ``eco_timing.tcl``. A
``make`` at that commit runs both ECO stages again; that has not been run.

The third layout of the top
---------------------------

The third layout continued the second build's folder with ``make -j2 -o
build/hzm_bank/5_3_eco.inputs signoff SIGNOFF_ARGS=--record``, so that the
partition's ECO and every later partition stage kept their results (the
partition ECO's input record is stale against ``route_eco.tcl`` from commit
e1b18c3 on, and a plain ``make`` runs it again). It took five changes and
four starts from the top's ECO: the first start stopped in ``eco_hold.tcl``,
whose script was edited while it ran, and the third was stopped 25 minutes
into its ECO once the clock leaf below was found late.

Keeping the clock wires and splitting after the full route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f59e850 keeps every clock net's wires in the full route and, after
it, extracts the new wires in a session of its own, splits every net with a
load over 280 ps, and routes the split nets in steps. With the scripts of
commit f59e850 the top's ECO gave::

   eco: 50959 nets to route again, 1723 clock nets keep their wires
   eco: full route 0 violations, 2387 s
   eco: 27 nets split with 52 buffers, slew threshold 280.0 ps
   eco: 3221 kept nets free to move, 2434 nets detached, 47000 held in place, 0 rules lifted
   eco: first pass 1336 violations, 4253 s
   eco: pass 2 0 violations, 4916 s
   5_3_eco SS setup WNS -36.4 ps hold WNS 27.6 ps
   5_3_eco FF setup WNS 170.9 ps hold WNS -5.2 ps

One pin stayed over the slew limit, ``u_bank1/scan_in[1]`` at 353.5 ps: the
split had set its buffer midway to the partition's origin, at its south-west
corner, while the pin lies at its north-east corner, so the buffer drove
about 150 um of wire from the west passage. Taking that driver to SLVT in
``eco_hold.tcl`` (commit 32e780a) left 343.8 ps. Commit 055c9d8 makes the
split work from the pins' places.

Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC's port budgets count from the register whose clock arrives nearest
the mean, chosen when the SDC is read. The routed stages read the SDC before
the extracted wires, so the flow chose it on estimated clock wires: on the
second build's final database the flow took a register clocked at 734.1 ps
at SS, and sign-off one at 747.7 ps. Read again after the wires, the same
database read -10.0 ps of setup, against sign-off's -8.4 ps and the flow's
+2.2 ps. Commit 36da5d7 makes ``eco_hold.tcl`` read the SDC again after the
wires; on the run above::

   5_3_eco SS setup WNS 5.0 ps hold WNS 27.6 ps           (after eco_tune)
   5_3_referenced SS setup WNS -12.9 ps hold WNS 27.6 ps
   5_4_setup SS setup WNS 5.0 ps hold WNS 27.6 ps
   5_3_held FF setup WNS 183.4 ps hold WNS 5.5 ps

Flat timing now reads the top's wires again after the SDC, since a load that
the SDC sets is timed wrongly until then.

The tree's late leaf
~~~~~~~~~~~~~~~~~~~~

With the clock wires kept, that run's database still took the read unit's
``response_id[0]`` register 85.6 ps after the mean of all the clock's
registers at SS, so the port skew is the tree's own. The register tree runs
from ``clkbuf_1_0_1_core_clk_regs``, 5 um from the read unit's leaf
``clkbuf_leaf_124_core_clk_regs``, east to ``clkbuf_3_3_1`` and
``clkbuf_4_6__f`` at x = 443 and 435 um, and back west through two long-wire
buffers (``max_length12667``, ``wire12666``, 60.6 ps at SS). On placement
estimates the leaf's registers stood 82.3 ps after the mean as built, 42.7 ps
when driven from ``clkbuf_4_6__f`` and 12.9 ps from ``clkbuf_3_3_1``.
Commit d4c2057 moves the leaf's input to ``clkbuf_3_3_1``'s net at the
start of the ECO (``ECO_CLOCK_MOVES``), and the full route routes the two
changed clock nets again.

The run with the leaf moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the flow of commit d4c2057 the top's ECO took 5,276 s::

   eco: clock leaf clkbuf_leaf_124_core_clk_regs moved from net12657 to clknet_3_3_1_core_clk_regs
   5_3_fine_without_margin FF setup WNS 178.3 ps hold WNS 8.6 ps
   eco: 320 flavor swaps, 1687 cells added, 3007 nets to reroute
   eco: 50965 nets to route again, 1721 clock nets keep their wires
   eco: full route 0 violations, 2591 s
   eco: 27 nets split with 37 buffers, slew threshold 280.0 ps
   eco: 2571 kept nets free to move, 2465 nets detached, 47623 held in place, 0 rules lifted
   eco: first pass 1277 violations, 4573 s
   eco: pass 2 0 violations, 5194 s
   5_3_eco SS setup WNS -36.3 ps hold WNS 16.3 ps
   5_3_eco FF setup WNS 169.5 ps hold WNS -7.9 ps

No pin was over the slew limit after it. ``eco_tune.tcl`` took setup to
+5.1 ps (127 faster flavors), and ``eco_hold.tcl`` read -13.7 ps once the
SDC was read after the wires, took setup back to +5.0 ps (153 faster
flavors), found no net over 300 ps, and kept 91 slower flavors for hold::

   5_3_held SS setup WNS 5.0 ps hold WNS 16.3 ps
   5_3_held FF setup WNS 183.4 ps hold WNS -1.7 ps
   5_3_held setup TNS 0.0 ps hold TNS -3.0 ps

Its hold rounds ended with no cell left that had the setup room to slow, at
-1.7 ps at FF. The final stage reported +6.2 ps of setup at SS, with the SDC
read before the wires.

The top's sign-off (2,847 s) gave SIGNOFF FAIL on one check, ``clocks``,
with 29 checks passed::

   fail port_skew/func/SS/clk: 0.056915 ns (at most 0.05), u_req_in/skid_data[226]$_DFF_P_/CLK at 0.7574, mean 0.7005; 45 of 1558 port registers over

Setup WNS was +4.7 ps at SS, hold +2.1 ps at FF in ``func`` and +0.9 ps in
``shift``; the worst slew was 279.6 ps (``place9565/A``) and the crossing
check passed 10 of 10 items. The read unit's registers are no longer the
latest; the request unit's port registers now stand 56.9 ps after the mean.
Moving the leaf put it on ``clkbuf_3_3_1``'s net, which also drives the
branches above other leaves, and the register tree had placed the request
unit's port registers late already. Further leaf moves, or a tree built to
the port registers' mean, need a new layout from the clock tree stage.

The project's checks ran by hand on the final netlists beside the top's
sign-off: scan shift PASS (28 chains, 389 s), reset PASS (both levels,
26 s), power sequence PASS (2 runs, 11,546 results checked, 767 s) and flat
timing FAIL in 2 of 6 runs (861 s)::

   func      SS     6.2, 0.0               17.9, 0.0              454 s, PASS
   func      FF     164.2, 0.0             -3.2, -13.8            433 s, FAIL
   shift     FF     956.7, 0.0             -3.2, -13.8            366 s, FAIL
   func FF u_bank2 out hold slack -3.2 ps from u_bank2/u_evict/lb_data[16]$_DFFE_PP_/QN to g_bank[2].u_port/line_data[16]$_DFF_P_/D

The miss crosses the partition's boundary, which sign-off times by the
partition's view. The targets check, run once the sign-off had ended,
passed (112 s): SLVT 20.0% of the top's 51,804 cells, channels of 9.99 um,
1.603% of IR drop at the named workload, and the partitions' registers
within 24.5 ps of the top's mean. Sign-off read a cell area of 8,039.3 um2.

.. image:: hzm_top_final.png

The final layout of the third layout run (``hzm_top_final.png``, and its top
region at a larger scale in ``hzm_top_region.png``).

Still open
----------

* The top is not signed off on the repaired RTL: its third layout fails
  sign-off's port skew at SS (56.9 ps against 50 ps, 45 of 1,558 port
  registers over), and flat timing reads -3.2 ps of hold at FF across the
  third partition's boundary.
* The ECO stages that both levels share read the SDC before the extracted
  wires, so their port budgets count from a reference register chosen on
  estimated clock wires.
* The path from each reset pin to the first synchronizer stage's clear pin
  is untimed: the false path on reset assertion into registers takes it,
  since ``all_registers -data_pins`` includes the clear pins. The second
  stage's clear arc to the gated ports and the two power outputs is timed.
* The synchronizers' clear acts on the falling edge of the reset in RTL
  simulation, so a bench must not hold a reset low from time 0.
* A test of a surface whose write-back failed is answered ambiguous from two
  cycles after the B response until the descriptor is loaded again, even
  where the bank decided it against a line that was not read again.
* The power-down drain waits for every packet accepted before the cut, so it
  waits while ``res_ready`` holds results back.
