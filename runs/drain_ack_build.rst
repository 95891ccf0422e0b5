Drain acknowledge build
=======================

The repaired RTL had one more fault, a core reset after the power-down drain
that hung the power-down, and the top's constraints left the reset pins'
path to the first synchronizer stage untimed. Both were mended, the clock
tree stage was given a step for the port registers that had failed the
third layout's port skew, and the top was laid out again from synthesis.
The partition's RTL and constraints did not change.

Faults and mends
----------------

Core reset after the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hzm_flush`` cleared the drain acknowledge with the core reset. A reset
that came after the drain flush had finished withdrew an acknowledge that
the sequencer had already taken, and the dispatch issued the drain flush
again one cycle after the reset, with the clamps still open, so it went to
the banks while the sequencer stopped their clocks. The flush never
finished and the power-down hung until ``pm_rst_n``. The new
``run_reset_in_power_down`` in the resets run pulses ``rst_n`` for four
cycles 190 to 240 cycles after ``pm_off_req`` at three ``pm_clk`` phases,
and on the RTL before the mend it failed with::

   BENCH FAIL: pm_off_ack did not rise within 40000 cycles of pm_off_req (test resets, cycle 56135)

The acknowledge now falls only with the drain request, and no second drain
flush is issued while it is set. After the mend the resets run passes in
39,074 cycles, the power run and the other runs pass, and the top's mutant
and coverage checks pass (``signoff run --only
lock,design,bench,mutants,coverage``). ``check/reset_sim.sh`` passes on the
RTL of both levels.

Reset pins to the synchronizers' clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The false path on reset assertion into registers took ``all_registers
-data_pins``, which holds the clear and preset pins of the six synchronizer
flops (12 of 34,729 data pins on the third layout). The false path now
leaves out every register's asynchronous pins, so the 1 ns bound from
``rst_n`` and ``pm_rst_n`` holds on both stages of each synchronizer. On the
new layout's detailed route, with estimated wires::

   u_pm_ctrl/u_sync_pm_reset/first$_DFF_PN0_/RESETN: from pm_rst_n slack 865.4 ps
   u_pm_ctrl/u_sync_pm_reset/second$_DFF_PN0_/RESETN: from pm_rst_n slack 865.4 ps
   u_pm_seq/u_sync_reset/first$_DFF_PN0_/RESETN: from pm_rst_n slack 867.0 ps
   u_pm_seq/u_sync_reset/second$_DFF_PN0_/RESETN: from pm_rst_n slack 919.8 ps
   u_sync_reset/first$_DFF_PN0_/RESETN: from rst_n slack 984.6 ps
   u_sync_reset/second$_DFF_PN0_/RESETN: from rst_n slack 984.6 ps

Port registers in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the third layout's routed database the request unit's leaves 76 to 82
stood up to 58 ps after the mean of the clock's registers at SS, and the 13
leaves behind its clock gate about 48 ps before it. The same leaves stood
+35 and -52 ps on the placement estimates of that tree, and the routed
deviation of each port register followed its estimate within 7.8 ps (one
standard deviation). The clock tree stage now takes the 1,558 port
registers and, for each leaf whose port registers lie over 15 ps from the
mean on the estimated wires, feeds a late leaf from one level higher in the
tree or puts buffers ahead of an early one, for up to three rounds. The
ECO's hand-named leaf move of the third layout (``ECO_CLOCK_MOVES``) named
cells of the old tree and was dropped from the top's settings.

On the third layout's placement, as a trial, the step took the worst port
register from 87.1 ps to 32.1 ps from the mean. In the new layout::

   port registers on 114 leaves, at most 55.6 ps from the mean of 772.7 ps
   2 leaves fed from a level higher, 27 delayed
   port registers on 114 leaves, at most 27.1 ps from the mean of 774.2 ps
   1 leaves fed from a level higher, 1 delayed
   port registers on 114 leaves, at most 19.0 ps from the mean of 774.2 ps

Reset path through the sequencer's synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass of the new layout ended its hold stage at -3.0 ps of setup at
SS, from ``pm_rst_n`` to ``pm_off_ack`` within the 400 ps that the output
budget leaves of the 1 ns bound::

   pm_rst_n (in)                                               30.1
   wire7298/Y (BUFx12f_ASAP7_75t_SL)                    28.5   58.5
   u_pm_seq/u_sync_reset/second$_DFF_PN0_/QN (L)       117.3  175.8
   ...
   output11416/Y (BUFx2_ASAP7_75t_SL)                   29.8  402.4
   slack (VIOLATED)                                             -3.0

Every gate on it was SLVT already, and the setup recovery leaves registers
alone. ``eco_hold.tcl`` now takes a register that a failing path passes
through by its clear or preset pin one flavor faster; it took that flop to
SLVT, and setup went from -3.0 ps to +6.0 ps at SS. That sign-off run was
stopped and the build went on from the hold stage.

The build
---------

The partition ran first with ``make signoff-bank SIGNOFF_ARGS=--record``,
since its ECO's input record had been stale against ``route_eco.tcl``. Its
ECO, final, view and sign-off stages ran again, and it gave SIGNOFF PASS
with 28 checks (1,241 s), setup +11.9 ps and hold +2.8 ps. The clock tree
stage ran again on the partition for the changed script, and its database
came out the same, so no later partition stage ran. The top then ran with
``make route-top`` and ``make -j2 signoff SIGNOFF_ARGS=--record`` from
synthesis, at commits 02f1fae and b32b99a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
   * - synthesis (42,697 cells)
     - 183 s
     -
     -
   * - clock tree and its repair
     - 498 + 360 s
     - +11.5 ps
     - -19.3 ps
   * - global route (no overflow)
     - 890 s
     - +5.2 ps
     - -21.0 ps
   * - detailed route (0 violations)
     - 2,295 s
     - -57.8 ps
     - -38.4 ps
   * - ECO
     - 5,066 s
     - -37.7 ps
     - +7.1 ps
   * - ECO tuning
     - 271 s
     - -3.0 ps
     - +7.1 ps
   * - hold stage, SDC read after the wires
     - 399 s
     - +6.0 ps
     - -2.4 ps

The ECO split 102 nets with 271 buffers before its route and 24 nets with
52 buffers after the full route, which ended with 0 violations in 2,388 s;
the stepped route of the split nets ended with 0 after two passes. The die
is 817.56 x 91.26 um, since the top region follows the synthesized area.
The final stage reads the SDC before the wires and reported -30.0 ps of
setup at SS against the port budgets' earlier reference.

The hold stage ended at -2.4 ps at FF on one endpoint, in shift, from
``axi_rid[0]`` into ``u_axi_rd/response_id[0]`` through a hold buffer and the
input buffer, both RVT already::

   axi_rid[0] (in)                                              544.9
   hold12376/Y (HB4xp67_ASAP7_75t_R)                     41.6   586.5
   input10765/Y (BUFx2_ASAP7_75t_R)                      23.4   610.0
   u_axi_rd/response_id[0]$_DFF_P_/D                     12.5   622.4
   clock network delay at the register (scan_clk)               614.9
   slack (VIOLATED)                                              -2.4

Sign-off of the top
-------------------

The top's sign-off on the final database of the flow of commit b32b99a
(``make -j2 signoff SIGNOFF_ARGS=--record``, 2,651 s) gave SIGNOFF FAIL on
one check, ``slack``, with 29 checks passed::

   fail hold/shift/FF: -0.00059 ns (at least 0), axi_rid[0] to u_axi_rd/response_id[0]$_DFF_P_/D; 1 of 23559 endpoints miss
   pass port_skew/func/SS/clk: 0.019946 ns (at most 0.05), u_axi_wr/u_w/entry[1][43]$_DFFE_PP_/CLK at 0.7418, mean 0.7218; 0 of 1558 port registers over
   pass output_setup/func/SS: 0.016441 ns (at least 0), pm_rst_n to pm_off_ack
   pass recovery/func/SS: 0.87647 ns (at least 0), pm_rst_n to u_pm_ctrl/u_sync_pm_reset/first$_DFF_PN0_/RESETN

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout (flow d4c2057)
     - This layout (flow b32b99a)
   * - port skew at SS
     - 56.9 ps, 45 registers over
     - 19.9 ps, none over
   * - setup WNS at SS
     - +4.7 ps
     - +6.0 ps
   * - hold WNS at FF, ``func``
     - +2.1 ps
     - +7.4 ps
   * - hold WNS at FF, ``shift``
     - +0.9 ps
     - -0.6 ps
   * - worst slew
     - 279.6 ps
     - 287.6 ps (FF)
   * - cell area
     - 8,039.3 um2
     - 7,950.9 um2

Clocks, electrical, crossings (10 of 10), DRC, LVS, IR drop, the bench on the
netlist, equivalence and every other check passed.

The project's checks on the same final netlists, run by hand beside the
sign-off:

* scan shift PASS (28 chains), reset PASS (both levels);
* targets PASS: SLVT 20.1% of the top's 50,831 cells, channels 9.99 um,
  IR drop 1.638% at the named workload, partitions' registers +15.7 to
  -2.5 ps from the top's mean;
* flat timing FAIL in 3 of 6 runs (770 s)::

     func      FF     133.1, 0.0             -8.0, -158.3     FAIL
     shift     SS     955.4, 0.0             -0.3, -0.3       FAIL
     shift     FF     977.1, 0.0             -22.8, -4304.3   FAIL
     func FF u_bank1 out hold slack -8.0 ps from u_bank1/u_evict/lb_data[28]$_DFFE_PP_/QN to g_bank[1].u_port/line_data[28]$_DFF_P_/D

  The func miss crosses the second partition's boundary, where sign-off,
  which times the partition by its view, reads +7.4 ps. In shift at FF the
  flat run takes the port budgets' reference at the mean over both levels'
  registers, and it fell on a partition register clocked at 532.5 ps
  (``u_bank1/u_miss_tracker/slot_tag[219]``), while the read unit's
  ``response_id[0]`` is clocked at 625.2 ps, so every input port's hold
  path in shift reads up to 22.8 ps short. Sign-off takes the top's own
  registers and reads -0.6 ps on the worst of them.
* power sequence FAIL in its resets run: 72 write-back misses, all in the
  new run with a core reset during the drain. The check still held every
  line that was dirty at ``pm_off_req`` as owed when ``pm_pwr_req`` fell,
  although ``rst_n`` empties the banks without a write-back. It now drops,
  at ``rst_n``, every owed line whose last write-back has not completed
  with the reference model's data. Run again on the same netlists it
  passed (2 runs, 17,647 results checked, 1,171 s), dropping 60, 2, 1, 3,
  1 and 5 lines at six of the resets run's pulses, the same 72 lines. The
  check's bad-input cases in ``tests/cases`` were not run again after the
  change.

The clock leaf of the missed register
-------------------------------------

The hold miss's path holds only a delay cell and the input buffer, both RVT
already, and its register's leaf clocks it late in ``shift``. Commit 7fcddfd
makes ``eco_hold.tcl`` take the leaf buffer of every endpoint still under
0 ps one flavor faster, and undo the swaps unless each endpoint's hold
improved, the worst hold at either corner did not fall and setup kept the
target. The build went on from the hold stage
(``make -j2 signoff SIGNOFF_ARGS=--record``)::

   eco_hold: clock leaf clkbuf_leaf_12_core_clk_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   5_3_held SS setup WNS 6.0 ps hold WNS 26.9 ps
   5_3_held FF setup WNS 137.6 ps hold WNS 0.2 ps

The top's sign-off (2,602 s) gave SIGNOFF PASS with 30 checks::

   pass hold/shift/FF: 0.00215 ns (at least 0), axi_rid[0] to u_axi_rd/response_id[0]$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.019955 ns (at most 0.05), u_axi_wr/u_w/entry[1][43]$_DFFE_PP_/CLK at 0.7418, mean 0.7218; 0 of 1558 port registers over

Setup WNS is +6.0 ps at SS, hold +7.4 ps at FF in ``func``, +8.8 ps in
``bank_off`` and +2.2 ps in ``shift``, clock-pin slew 42.8 ps at TT and the
worst slew 287.6 ps at FF. The project's checks on these final netlists:

* scan shift PASS (28 chains), reset PASS (both levels), power sequence
  PASS (2 runs, 17,647 results checked, 1,032 s);
* targets PASS: SLVT 20.1% of the top's 50,831 cells, channels 9.99 um,
  IR drop 1.638% at the named workload, the partitions' registers +15.7 to
  -2.5 ps from the top's mean;
* flat timing FAIL in 2 of 6 runs (694 s)::

     func      FF     133.1, 0.0             -8.0, -158.3     FAIL
     shift     SS     955.4, 0.0             3.2, 0.0         PASS
     shift     FF     977.1, 0.0             -19.9, -4213.5   FAIL

  with the same causes as above: the boundary path into
  ``g_bank[1].u_port/line_data[28]``, and in ``shift`` at FF the input
  ports against a partition register as the port budgets' reference.

.. image:: hzm_top_final.png

The final layout (``hzm_top_final.png``, and its top region at a larger
scale in ``hzm_top_region.png``); the leaf swap left every cell in place.

Still open
----------

* Flat timing misses hold at FF in ``func`` by 8.0 ps across the second
  partition's boundary, where sign-off, which times the partition by its
  view, reads +7.4 ps, and in ``shift`` by up to 19.9 ps on the input ports,
  where its reference register is a partition register. The design is not
  signed off while this check fails.
* The final stage and the other routed stages shared with the partition read
  the SDC before the extracted wires, so their reports take the port
  budgets' reference on estimated clock wires.
