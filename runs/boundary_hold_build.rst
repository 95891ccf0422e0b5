Boundary hold build
===================

The drain acknowledge build gave SIGNOFF PASS at both levels, but flat timing
of its final netlists failed in 2 of 6 runs, both on hold at FF
(``drain_ack_build.rst``). Two causes were found and mended, and the top was
laid out again from its ECO stage, with the same RTL, constraints, partition
layout and routed database before the ECO.

Causes
------

The partition's fast view
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` at FF the worst flat path ran from
``u_bank1/u_evict/lb_data[28]`` into ``g_bank[1].u_port/line_data[28]``, at
-8.0 ps, where sign-off read +7.4 ps. Sign-off times the top with the
partition's Liberty view, and its arc from ``clk`` to ``lb_data[28]`` gave
174.4 ps after the 5% early derate, where the flat path took 161.3 ps from
the partition's clock pin to the same pin.

``write_timing_model`` gives every output the latest arrival from the clock
pin, without derates, at each corner. In a session of the partition at FF
with the derates unset, ``lb_data[28]`` at 1.44 fF read::

   pin arrival_min_rise 177.009644
   pin arrival_max_rise 184.834839

A view written with the derates removed from the SDC gave the same tables as
the one written with them, so the derates do not enter the view, and the top
applies its own to the view's arcs. The fast corner is timed for hold alone
(the requirements' Targets), so ``flow/scripts/abstract.tcl`` now writes the
routed partition's fast view again from the earliest arrival and its slew at
each load of the table, with the derates unset (commit 6a818a6; unconstrained
paths included from commit f6b9a3a, which the top's scan clock arcs need).
The 80 clock-to-output arcs of the partition's fast view came out 6.3 to
9.4 ps earlier at the lightest load (mean 7.8 ps). The early views, which the
top reads up to its detailed route, keep ``write_timing_model``'s tables
(commit b560fd9), so the stages before the ECO are unchanged.

Timed with OpenSTA against the new view on the previous final database of the
top, the same path read -0.1 ps, against +7.4 ps with the old view and
-8.0 ps flat::

   old view   174.4  412.1 ^ u_bank1/lb_data[28] (hzm_bank)     7.4   slack (MET)
   new view   166.9  404.6 ^ u_bank1/lb_data[28] (hzm_bank)    -0.1   slack (VIOLATED)

The 7.9 ps that remain lie in the partition's clock input and the output
wire, which flat timing reads from the two levels' extractions joined at the
partition's pins. The top's ECO therefore mends the paths across the
partitions' boundaries with 12 ps more hold margin
(``ECO_BOUNDARY_HOLD_MARGIN``, for the masters named in ``ECO_PARTITIONS``),
set on the clock pins of the top's registers that a partition's outputs reach
and on the partitions' own clock pins, which hold the checks of their inputs.

The flat run's reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` at FF the flat run read -19.9 ps on the input ports, worst
``axi_rid[0]`` into ``u_axi_rd/response_id[0]``. The SDC's
``at_mean_arrival`` takes the register nearest the mean arrival among the
registers that the session times. Sign-off and the flow time the top against
the partitions' views and rank the top's registers alone, and the
integration notes give that register to the neighbours. The flat run linked
the partitions' netlists and ranked their registers too, and took a
partition register as the reference. While ``check/flat_timing.tcl`` reads
the constraints, the register list that ``at_mean_arrival`` ranks now leaves
out every register inside a partition, the check names the register that it
took for each clock, and it fails if that register lies inside a partition.
On the previous final netlists the flat run then took the same references as
sign-off in ``func`` and ``shift`` at FF (``u_axi_wr/pending_line[3][143]``
and ``u_axi_wr/pending_line[2][79]``), and the input ports were no longer the
worst paths in ``shift``; the boundary path stayed at -8.0 ps.

``tests/cases/flat_cases.sh`` gained a case: a copy of the check that keeps
the partitions' registers in the ranking took
``u_bank0/u_evict/queue[1][23]`` as the reference of ``scan_clk`` in shift at
FF, and failed::

   FAULT the reference of scan_clk, u_bank0/u_evict/queue[1][23]$_DFFE_PP_/CLK, lies inside a partition
   flat cases: 2 passed, 0 failed

The build
---------

``make -j2 signoff SIGNOFF_ARGS=--record`` started at commit b560fd9;
``abstract.tcl`` of commit f6b9a3a was in place before any routed view was
written, so the layout is that of the flow of commit f6b9a3a. The
partition's ECO ran again for the changed shared ECO script (616 s) and its
database came out the same, so its final stage did not run; its views were
written again. Its sign-off gave SIGNOFF PASS with 28 checks (884 s), setup
+11.9 ps and hold +2.8 ps at FF, as before. The top ran from its ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
   * - detailed route, against the new fast view
     - (kept)
     - -57.8 ps
     - -38.4 ps (TNS -3,663.5)
   * - ECO
     - 3,561 s
     - -28.1 ps
     - +7.9 ps
   * - ECO tuning
     - 137 s
     - +5.1 ps
     - +7.9 ps
   * - hold stage, SDC read after the wires
     - 321 s
     - +7.1 ps
     - +0.3 ps

The ECO's hold mend set 32 ps of hold uncertainty on 245 clock pins across
the partitions' boundaries (28 ps on 375 registers behind the data inputs,
20 ps elsewhere) and placed 1,429 delay cells, against 1,192 in the drain
acknowledge build. Its full route ended with 0 violations in 1,639 s, and the
stepped route of the split nets with 0 after two passes. Once it had read the
SDC after the wires, the hold stage found -8.8 ps at FF and took 830 cells one
flavor slower, to +0.3 ps; no clock leaf needed a faster flavor.

Sign-off of the top
-------------------

The top's sign-off (1,926 s) gave SIGNOFF PASS with 30 checks::

   pass setup/func/SS 0.007071 ns (at least 0), g_bank[3].u_port/result_seq[3]$_DFF_P_/QN to u_rob/result[32][6]$_DFFE_PP_/D
   pass hold/func/FF 0.009923 ns (at least 0), u_res/entry[0][4]$_DFFE_PP_/QN to u_axi_wr/pending_line[2][6]$_DFFE_PP_/SI
   pass hold/shift/FF 0.001444 ns (at least 0), axi_rid[0] to u_axi_rd/response_id[0]$_DFF_P_/D
   pass port_skew/func/SS/clk 0.019238 ns (at most 0.05), u_axi_wr/u_w/entry[1][43]$_DFFE_PP_/CLK at 0.7455, mean 0.7262; 0 of 1558 port registers over
   pass slew/func/TT 46.717 ps (at most 60), u_axi_wr/pending_issue[1][0]$_SDFFCE_PN0P_/CLK; 0 of 11143 pins over

The worst path across a partition's boundary in sign-off is now +24.3 ps at
FF, into ``g_bank[2].u_port/line_data[37]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drain acknowledge build (flow 7fcddfd)
     - This layout (flow f6b9a3a)
   * - setup WNS at SS
     - +6.0 ps
     - +7.1 ps
   * - hold WNS at FF, ``func``
     - +7.4 ps
     - +9.9 ps
   * - hold WNS at FF, ``shift``
     - +2.2 ps
     - +1.4 ps
   * - boundary hold at FF, sign-off
     - +7.4 ps
     - +24.3 ps
   * - port skew at SS
     - 20.0 ps
     - 19.2 ps
   * - clock-pin slew at TT
     - 42.8 ps
     - 46.7 ps
   * - worst slew
     - 287.6 ps (FF)
     - 272.3 ps (SS)
   * - cell area
     - 7,950.9 um2
     - 7,974.4 um2
   * - placed cells
     - 50,831
     - 51,062

The project's checks on the same final netlists, run by hand beside and after
the sign-off:

* scan shift PASS (28 chains), reset PASS (both levels), power sequence PASS
  (2 runs, 17,647 results checked, 730 s);
* targets PASS: SLVT 19.6% of the partition's and 19.9% of the top's 51,062
  cells, channels 9.99 um, IR drop 1.583% at the named workload (VDD 1.400%
  in sign-off), the partitions' registers -1.5 to +18.7 ps from the top's
  mean;
* flat timing PASS in all 6 runs (548 s)::

     func      SS     7.1, 0.0               18.0, 0.0              PASS
     func      FF     159.9, 0.0             2.9, 0.0               PASS
     bank_off  SS     7.1, 0.0               18.0, 0.0              PASS
     bank_off  FF     159.9, 0.0             2.9, 0.0               PASS
     shift     SS     955.6, 0.0             18.0, 0.0              PASS
     shift     FF     977.1, 0.0             1.4, 0.0               PASS
     func FF u_bank2 out hold slack 16.2 ps from u_bank2/u_evict/lb_data[37]$_DFFE_PP_/QN to g_bank[2].u_port/line_data[37]$_DFF_P_/D
     bank_off FF u_bank1 in hold slack 58.9 ps from g_bank[1].u_port/bank_req_max[21]$_DFFE_PP_/QN to u_bank1/u_queue/entries[4][29]$_DFFE_PP_/D

  The worst hold at FF in ``func`` (2.9 ps) lies inside the partitions, from
  ``u_miss_tracker/slot_tail[33]`` to ``slot_surface[20]``, where the
  partition's own sign-off reads +2.8 ps. In ``shift`` at FF the worst is
  ``axi_rid[0]`` into ``u_axi_rd/response_id[0]`` at 1.4 ps, as in sign-off.
  The boundary paths read 16.2 ps flat where sign-off reads 24.3 ps.

  The flat run names its references, which are taken on the flow's
  extraction and sign-off's on its own: they are the same register in
  ``func`` at SS (``u_axi_rd/fill_line[3][79]``) and ``shift`` at FF
  (``u_axi_rd/fill_line[2][86]``), and a different register near the mean in
  ``func`` at FF and ``shift`` at SS.

The four bad-input cases of the power sequence check, not run since the check
began to drop the lines that a core reset loses, were run again: each failed
as it should (``power_clamp_bypass``, ``power_drain_early``,
``power_reset_order``, ``power_write_back_wait``).

.. image:: hzm_top_final.png

The final layout (``hzm_top_final.png``, and its top region at a larger
scale in ``hzm_top_region.png``).

Still open
----------

* Hold in ``shift`` at FF stands at +1.4 ps on the input ports, in sign-off
  and flat timing alike.
* The final stage and the other routed stages shared with the partition read
  the SDC before the extracted wires, so their reports take the port
  budgets' reference on estimated clock wires; the final stage read -24.6 ps
  of setup at SS where sign-off read +7.1 ps.
* Commit 4b324e0 changed only comments in ``route_eco.tcl``; a build at
  it runs the ECO of both levels again. The partition's ECO ran once with the
  changed comments and gave the same database.
