Runs
====

Every run that decided something has a record beside this page: the
partition's sizing, its placement, the top's placement and global route, the
mutant check, the peak workload rate, the partition's clock tree and
routing, its IR drop and clock-pin slew (``bank_ir.rst``,
``bank_clock.rst``), its route with the new grid (``bank_reroute.rst``), the
top's clock tree and global route, the top's first and second full
passes (``top_first_pass.rst``, ``top_second_pass.rst``), and the closure pass
on the 9:1 outline (``closure_first_pass.rst``, ``closure_second_pass.rst``,
``closure_third_pass.rst``, ``closure_fourth_pass.rst``), the release
build (``release_build.rst``), the build of the RTL repairs
(``rtl_repair_build.rst``), the drain acknowledge build
(``drain_ack_build.rst``), and the boundary hold build
(``boundary_hold_build.rst``). Slack is setup at
SS in ``func`` with 5% derates and 30 ps of uncertainty; before the clock
tree the clocks are ideal. Hold
is at SS unless marked FF. Overflow is the global router's total, and DRC
the detailed router's count of violations. The top's rows after commit
2eb0dfa rest on the partition's views from its clock tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - hzm_bank
     - placement
     - -200.8
     - -72,782
     - 39.5
     - 
     - 
     - 3,051
     - ``bank_place.rst``
   * - restructured RTL
     - hzm_bank
     - placement
     - +45.7
     - 0
     - 17.9
     - 
     - 
     - 3,894
     - ``bank_place.rst``
   * - stand-in SDC
     - hzm_top
     - placement
     - -461.9
     - -16,788
     - 13.0
     - 
     - 
     - 7,203
     - ``top_place.rst``
   * - project SDC
     - hzm_top
     - placement
     - -14.8
     - -22.6
     - 16.4
     - 
     - 
     - 7,172
     - ``top_place.rst``
   * - first global route
     - hzm_top
     - global route
     - 
     - 
     - 
     - 8,579
     - 
     - 7,172
     - ``top_groute.rst``
   * - current RTL and flow
     - hzm_top
     - placement
     - -1.4
     - -4.0
     - 15.5
     - 
     - 
     - 7,088
     - ``top_place.rst``
   * - current RTL and flow
     - hzm_top
     - global route
     - 
     - 
     - 
     - 7,878
     - 
     - 7,088
     - ``top_groute.rst``
   * - memories facing the middle
     - hzm_bank
     - placement
     - +62.3
     - 0
     - 16.9
     - 
     - 
     - 3,900
     - ``bank_route.rst``
   * - clock tree and repair
     - hzm_bank
     - clock tree
     - +9.1
     - 0
     - 5.9 (FF)
     - 
     - 
     - 
     - ``bank_route.rst``
   * - pairs at 1/4 and 3/4
     - hzm_bank
     - global route
     - 
     - 
     - 
     - 5,296 (no repair)
     - 
     - 
     - ``bank_route.rst``
   * - pairs at the edges
     - hzm_bank
     - global route
     - 
     - 
     - 
     - 5,389 (no repair)
     - 
     - 
     - ``bank_route.rst``
   * - memories facing the middle
     - hzm_bank
     - global route
     - -102.5
     - -780
     - 4.0 (FF)
     - 0
     - 
     - 
     - ``bank_route.rst``
   * - memories facing the middle
     - hzm_bank
     - detailed route, sign-off
     - -34.5
     - -433
     - 1.7 (FF)
     - 
     - 0
     - 4,433
     - ``bank_route.rst``
   * - bank gates fed from the root
     - hzm_top
     - placement
     - -622.4
     - -669,955
     - 13.4
     - 
     - 
     - 7,468
     - ``top_route.rst``
   * - bank gates fed from the root
     - hzm_top
     - clock tree
     - -665.1
     - -908,352
     - -315.3
     - 
     - 
     - 
     - ``top_route.rst``
   * - routed partition views, gates at the pins
     - hzm_top
     - placement
     - -477.8
     - -8,498
     - 12.7
     - 
     - 
     - 7,299
     - ``top_route.rst``
   * - pm gates two sites apart
     - hzm_top
     - placement
     - +26.6
     - 0
     - 14.9
     - 
     - 
     - 7,012
     - ``top_route.rst``
   * - pm gates two sites apart
     - hzm_top
     - clock tree
     - -52.8
     - 
     - -442.8
     - 
     - 
     - 
     - ``top_route.rst``
   * - new grid, leaf buffers moved
     - hzm_bank
     - detailed route, extracted
     - +114.2
     - 0
     - -27.2
     - 37
     - 0
     - 
     - ``bank_reroute.rst``
   * - new grid, leaf buffers moved
     - hzm_bank
     - sign-off
     - -69.0
     - -2,791
     - -16.0 FF
     - 
     - 0
     - 4,462
     - ``bank_reroute.rst``
   * - pm_clk tree balanced, hold cap
     - hzm_top
     - clock tree
     - -52.9
     - -1,419
     - -216.3
     - 
     - 
     - 
     - ``top_route.rst``
   * - pm_clk tree balanced, hold cap
     - hzm_top
     - repair after the tree
     - -45.8
     - -143
     - -2.5 FF
     - 
     - 
     - 
     - ``top_route.rst``
   * - pm_clk tree balanced, hold cap
     - hzm_top
     - global route, before repair
     - -424.3
     - -199,120
     - -120.5
     - 1,912
     - 
     - 
     - ``top_route.rst``
   * - wide memory column, clock gates delayed
     - hzm_top
     - clock tree
     - -384.5
     - 
     - -200.8
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - wide memory column, clock gates delayed
     - hzm_top
     - repair after the tree
     - -167.8
     - -2,381
     - -0.0 FF
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - wide memory column, clock gates delayed
     - hzm_top
     - global route, before repair
     - -781.4
     - -114,331
     - -179.6
     - 194
     - 
     - 
     - ``top_first_pass.rst``
   * - clamp flow, trial outside make
     - hzm_top
     - global route, before repair
     - -376.8
     - -17,320
     - -203.8
     - 345
     - 
     - 
     - ``top_first_pass.rst``
   * - registers beside the clamps (9b5340f)
     - hzm_top
     - clock tree, before repair
     - -157.1
     - 
     - -445.4
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - registers beside the clamps (9b5340f)
     - hzm_top
     - repair after the tree
     - -59.6
     - -1,747
     - -69.8 FF
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - registers beside the clamps (9b5340f)
     - hzm_top
     - global route, before repair
     - -344.2
     - -133,332
     - -156.9 FF
     - 0
     - 
     - 
     - ``top_first_pass.rst``
   * - registers beside the clamps (9b5340f)
     - hzm_top
     - detailed route from the guides, sign-off
     - -315.3
     - 
     - -135.1 FF
     - 
     - 0
     - 
     - ``top_first_pass.rst``
   * - clamp registers on their own trunk, trial outside make
     - hzm_top
     - repair after the tree
     - +3.4
     - 0
     - -21.1 FF
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - clamp registers on their own trunk, trial outside make
     - hzm_top
     - global route, before repair
     - -119.7
     - -3,427
     - -47.7 FF
     - 
     - 
     - 
     - ``top_first_pass.rst``
   * - second pass (e036e4d)
     - hzm_top
     - clock tree, before repair
     - -94.5
     - -3,210
     - -348.3
     - 
     - 
     - 
     - ``top_second_pass.rst``
   * - second pass (e036e4d)
     - hzm_top
     - repair after the tree
     - -2.3
     - -5
     - -8.5 FF
     - 
     - 
     - 
     - ``top_second_pass.rst``
   * - second pass (e036e4d)
     - hzm_top
     - global route, before repair
     - -99.8
     - -2,013
     - -45.6
     - 0
     - 
     - 
     - ``top_second_pass.rst``
   * - second pass (e036e4d)
     - hzm_top
     - global route, setup repair of 32 endpoints
     - +5.4
     - 0
     - -45.6
     - 
     - 
     - 
     - ``top_second_pass.rst``
   * - second pass (e036e4d)
     - hzm_top
     - detailed route from the guides, final extraction
     - -116.0
     - -2,561
     - -66.7
     - 
     - 0
     - 52,809
     - ``top_second_pass.rst``
   * - 9:1 outline, placement
     - hzm_bank
     - placement
     - +43.4
     - 0
     - 18.4
     - 
     - 
     - 3,786
     - ``closure_first_pass.rst``
   * - 9:1 outline, tree
     - hzm_bank
     - tree and repair
     - +10.5
     - 0
     - 12.5 (FF 5.6)
     - 
     - 
     - 
     - ``closure_first_pass.rst``
   * - 9:1 outline, resistance and M2
     - hzm_bank
     - global route, repaired
     - +5.7
     - 0
     - 12.0 (FF 4.1)
     - 0
     - 
     - 
     - ``closure_first_pass.rst``
   * - 9:1 outline, detailed route
     - hzm_bank
     - routed, flow's extraction
     - -17.3
     - -54.8
     - 12.1 (FF 0.4)
     - 
     - 0
     - 5,736 (design)
     - ``closure_first_pass.rst``
   * - 9:1 outline, timing ECO
     - hzm_bank
     - sign-off
     - +8.3
     - 0
     - 16.2 (FF 0.6)
     - 
     - 0
     - 4,293 (cells)
     - ``closure_first_pass.rst``
   * - 9:1 outline trial
     - hzm_top
     - placement
     - +27.0
     - 0
     - 11.4
     - 
     - 
     - 7,085
     - ``closure_first_pass.rst``
   * - 9:1 outline trial, scan order
     - hzm_top
     - tree and repair
     - +10.4
     - 0
     - 8.4 (FF -3.0)
     - 
     - 
     - 
     - ``closure_first_pass.rst``
   * - 9:1 outline trial
     - hzm_top
     - first global route
     - -41.6
     - -335
     - 4.5 (FF -26.9)
     - 0
     - 
     - 
     - ``closure_first_pass.rst``
   * - second closure pass, partition rebuilt
     - hzm_bank
     - ECO and final
     - -2.5
     - -2.5
     - 11.2
     - 
     - 0
     - 4,080.8
     - ``closure_second_pass.rst``
   * - third closure pass, partition signed off
     - hzm_bank
     - sign-off
     - 11.9
     - 0
     - 2.8
     - 
     - 0
     - 4,080.75
     - ``closure_third_pass.rst``
   * - third closure pass, top on the 9:1 outline
     - hzm_top
     - sign-off
     - 3.8
     - 0
     - -10.9 (shift FF)
     - 0
     - 0
     - 7,766.4
     - ``closure_third_pass.rst``
   * - fourth closure pass, top's tree and global route
     - hzm_top
     - global route
     - -28.5
     - 
     - -18.9 (FF)
     - 0
     - 
     - 
     - ``closure_fourth_pass.rst``
   * - fourth closure pass, second ECO attempt
     - hzm_top
     - ECO
     - -18.7
     - -187.6
     - 10.9 (FF)
     - 
     - 0
     - 
     - ``closure_fourth_pass.rst``
   * - fourth closure pass, third ECO attempt with the tune stage
     - hzm_top
     - sign-off
     - 7.2
     - 0
     - 8.4
     - 
     - 0
     - 7,888.8
     - ``closure_fourth_pass.rst``
   * - fourth closure pass, fourth ECO attempt
     - hzm_top
     - sign-off
     - 7.1
     - 0
     - 10.8
     - 
     - 0
     - 7,897.8
     - ``closure_fourth_pass.rst``
   * - release build, partition
     - hzm_bank
     - sign-off
     - 11.9
     - 0
     - 2.8 (FF)
     - 
     - 0
     - 4,080.8
     - ``release_build.rst``
   * - release build, top's global route with the crossing scan enable nets held
     - hzm_top
     - global route
     - +6.0
     - 0
     - -18.6 (FF)
     - 0
     - 
     - 
     - ``release_build.rst``
   * - release build, partition after the shared scripts changed
     - hzm_bank
     - sign-off
     - 11.8
     - 0
     - 2.9 (FF)
     - 
     - 0
     - 4,080.8
     - ``release_build.rst``
   * - release build, top's first sign-off (electrical fails)
     - hzm_top
     - sign-off
     - 7.9
     - 0
     - 11.5 (FF)
     - 
     - 0
     - 7,921.5
     - ``release_build.rst``
   * - release build, top with the passage buffers (SIGNOFF PASS)
     - hzm_top
     - sign-off
     - 6.3
     - 0
     - 11.5 (FF)
     - 
     - 0
     - 7,921.9
     - ``release_build.rst``
   * - RTL repairs, partition with the repaired bench
     - hzm_bank
     - sign-off
     - 11.8
     - 0
     - 2.9 (FF)
     - 
     - 0
     - 4,080.8
     - ``rtl_repair_build.rst``
   * - RTL repairs, top's global route
     - hzm_top
     - global route
     - -31.3
     - 
     - -18.9 (FF)
     - 0
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, top's detailed route
     - hzm_top
     - detailed route
     - -58.8
     - -617.1
     - -59.6 (FF)
     - 
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, top's ECO after its hold mend (stopped in the tuning step)
     - hzm_top
     - ECO
     - -19.1
     - -19.1
     - -45.5 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, top's ECO without the tuning step (failed in its route)
     - hzm_top
     - ECO
     - -19.1
     - -19.1
     - -17.0 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, partition's ECO
     - hzm_bank
     - ECO
     - +11.8
     - 0
     - +1.6 (FF)
     - 
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's global route
     - hzm_top
     - global route
     - -31.3
     - 
     - -18.9 (FF)
     - 0
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's detailed route
     - hzm_top
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's ECO with the stepped route (failed)
     - hzm_top
     - ECO, before the route
     - -19.1
     - -19.1
     - -0.2 (FF)
     - 
     - 4,854
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's ECO with the whole level routed again
     - hzm_top
     - ECO
     - -42.2
     - -3,019.2
     - +4.2 (FF)
     - 0
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's setup recovery (eco_tune)
     - hzm_top
     - ECO
     - -9.1
     - -26.8
     - +4.2 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's setup and hold recovery (eco_hold)
     - hzm_top
     - ECO
     - +2.2
     - 0
     - +5.1 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, second build, top's sign-off (FAIL: slew, setup, port skew)
     - hzm_top
     - sign-off
     - -8.4
     - -407.8
     - +7.9 (FF)
     - 
     - 
     - 8,034.5
     - ``rtl_repair_build.rst``
   * - RTL repairs, third layout, top's ECO with the clock wires kept (commit 32e780a)
     - hzm_top
     - ECO
     - -36.4
     - -1,173.8
     - -5.2 (FF)
     - 0
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, third layout, top's setup and hold recovery (commit 32e780a)
     - hzm_top
     - ECO
     - +5.0
     - 0
     - +5.5 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, third layout, top's ECO with the clock leaf moved (commit d4c2057)
     - hzm_top
     - ECO
     - -36.3
     - -890.9
     - -7.9 (FF)
     - 0
     - 0
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, third layout, top's setup and hold recovery (commit d4c2057)
     - hzm_top
     - ECO
     - +5.0
     - 0
     - -1.7 (FF)
     - 
     - 
     - 
     - ``rtl_repair_build.rst``
   * - RTL repairs, third layout, top's sign-off (FAIL: port skew)
     - hzm_top
     - sign-off
     - +4.7
     - 0
     - +0.9 (FF)
     - 
     - 
     - 8,039.3
     - ``rtl_repair_build.rst``
   * - drain acknowledge build, partition ECO and sign-off again (SIGNOFF PASS)
     - hzm_bank
     - sign-off
     - +11.9
     - 0
     - +2.8 (FF)
     - 
     - 0
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's global route
     - hzm_top
     - global route
     - +5.2
     - 0
     - -21.0 (FF)
     - 0
     - 
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's detailed route
     - hzm_top
     - detailed route
     - -57.8
     - -290.8
     - -38.4 (FF)
     - 
     - 0
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's ECO
     - hzm_top
     - ECO
     - -37.7
     - -719.6
     - +7.1 (FF)
     - 
     - 0
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's hold stage (commit b32b99a)
     - hzm_top
     - ECO
     - +6.0
     - 0
     - -2.4 (FF)
     - 
     - 
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's sign-off (FAIL: hold in shift)
     - hzm_top
     - sign-off
     - +6.0
     - 0
     - -0.6 (FF)
     - 
     - 
     - 7,950.9
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's hold stage with the clock leaf (commit 7fcddfd)
     - hzm_top
     - ECO
     - +6.0
     - 0
     - +0.2 (FF)
     - 
     - 
     - 
     - ``drain_ack_build.rst``
   * - drain acknowledge build, top's sign-off (SIGNOFF PASS)
     - hzm_top
     - sign-off
     - +6.0
     - 0
     - +2.2 (FF)
     - 
     - 
     - 7,950.9
     - ``drain_ack_build.rst``
   * - boundary hold build, partition's sign-off (SIGNOFF PASS)
     - hzm_bank
     - sign-off
     - +11.9
     - 0
     - +2.8 (FF)
     - 
     - 
     - 
     - ``boundary_hold_build.rst``
   * - boundary hold build, top's ECO
     - hzm_top
     - ECO
     - -28.1
     - -521.8
     - +7.9 (FF)
     - 
     - 0
     - 
     - ``boundary_hold_build.rst``
   * - boundary hold build, top's hold stage
     - hzm_top
     - ECO
     - +7.1
     - 0
     - +0.3 (FF)
     - 
     - 
     - 
     - ``boundary_hold_build.rst``
   * - boundary hold build, top's sign-off (SIGNOFF PASS)
     - hzm_top
     - sign-off
     - +7.1
     - 0
     - +1.4 (FF)
     - 
     - 
     - 7,974.4
     - ``boundary_hold_build.rst``

Placed slack by mode
--------------------

``make modes-bank modes-top`` reads each placed database once for every
sign-off mode, with that mode's SDC, at SS with ideal clocks. These are the
figures for the build of commit 2eb0dfa. Hold at FF was not run.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``hzm_bank`` ``func``
     - +45.7
     - 0
     - 17.9
   * - ``hzm_bank`` ``shift``
     - +9,055.0
     - 0
     - 25.8
   * - ``hzm_top`` ``func``
     - -1.4
     - -4.0
     - 15.5
   * - ``hzm_top`` ``bank_off``
     - -1.4
     - -4.0
     - 15.5
   * - ``hzm_top`` ``shift``
     - +885.6
     - 0
     - 15.5
