Integration
===========

``hzm_top`` is one hardened block, placed beside each raster engine, eight
times on the chip. It holds four copies of the partition ``hzm_bank`` on the
switched supply VDD_HZ, and the top region, the channels and the clamps on the
always-on VDD. The raster engine lies to the north and an L2 crossbar stop to
the south. Every functional port is registered next to its pin. The port list,
packet layouts and ordering rules are on the Interface page. This page gives
what you need to place, power, clock, time and test the block.

The block's sign-off status is given in the README. The layout handed over is
that of the boundary hold build (``runs/boundary_hold_build.rst``), with the
flow of commit f6b9a3a, and the outline, placement, pins, bump map, clock figures,
reference registers and views on this page are its figures. Every other figure
comes from the release build, which the README and its run record describe,
with the flow of commit 8c89cbf, as each table names. The figures are read from the final databases
of both levels, their sign-off runs and the project's checks on them. A figure that rests on the partition's
abstract (the LEF and Liberty views that the top reads) or on the kit's
typical-only SRAM views is marked as an estimate.

Outline
-------

The die is 817.56 x 91.26 um (74,611 um\ :sup:`2`, 8.96:1). The partitions and
the top region stand in one row, with a channel of 9.99 um (37 rows) along the
north and the south of every partition. The gaps between ``u_bank0`` and
``u_bank1`` and between ``u_bank2`` and ``u_bank3`` are both 8.10 um
wide. ``u_bank2`` and ``u_bank3`` are mirrored, so the east end of every
partition faces the top region. The clock pin of each partition stands at the
middle of its north edge (x = 72.59 um of 145.26 um) and keeps its place in
either orientation.

.. table:: Placement in the final database of the boundary hold build

   ==========================  ===========  ================  ===============
   Block                       Orientation  x (um)            y (um)
   ==========================  ===========  ================  ===============
   ``u_bank0``                 R0           0.00 to 145.26    9.99 to 81.27
   ``u_bank1``                 R0           153.36 to 298.62  9.99 to 81.27
   top region                               298.62 to 518.94  0.00 to 91.26
   ``u_bank2``                 MY           518.94 to 664.20  9.99 to 81.27
   ``u_bank3``                 MY           672.30 to 817.56  9.99 to 81.27
   fill staging SRAM           MY           325.51 to 358.76  0.29 to 47.09
   write-back staging SRAM     R0           458.78 to 492.03  0.29 to 47.09
   ==========================  ===========  ================  ===============

Signals route on M1 to M7 in the top and on M1 to M6 in the partitions. M8
and M9 carry only the supply grid, and the partitions' grid ends on M7,
where the top's M8 straps join it. The top's LEF obstructs every layer up to
M9 over the whole die, so the chip routes nothing across the block. The
partition's LEF, which only the top reads, leaves a strip of 0.72 um free along
its west and east edges, where the top's nets cross from one channel to the
other.

Pins
----

Every signal pin is fixed by the floorplan. The request and result pins sit
mid-north on either side of the clock, the AXI pins mid-south, and the
power-management and test pins on the west edge at the end of the north
channel. The east edge has no pins.

.. table:: Pin sides in the final database of the boundary hold build

   =====  ==========================================  ====  ====================  ======
   Edge   Ports                                       Pins  Span (um)             Layer
   =====  ==========================================  ====  ====================  ======
   north  ``req_*``, ``res_*``, ``clk``, ``rst_n``    278   x = 399.76 to 428.41  M3, M5
   south  ``axi_ar*``, ``axi_r*``                     336   x = 359.83 to 408.25  M3, M5
   south  ``axi_aw*``, ``axi_w*``, ``axi_b*``         370   x = 409.37 to 438.02  M3, M5
   west   ``pm_*``, ``scan_*``, ``test_mode``         57    y = 81.80 to 90.44    M4
   =====  ==========================================  ====  ====================  ======

``clk`` stands at x = 408.83 um and ``rst_n`` at x = 409.84 um. The tables
under `Pin order`_ list every pin with its layer, position and width, and the
pin-order files of the hand-off views hold the same data, written from the
final databases of the boundary hold build.

Supplies and bumps
------------------

======  ==========================================  ================================
Supply  Feeds                                       Bumps
======  ==========================================  ================================
VDD     top logic, channels, clamps, staging SRAMs  7, over the top region
VDD_HZ  the four partitions, switched by the board  10, two or three over each
        regulator                                   partition
VSS     all logic and SRAMs                         13, between the supply bumps
======  ==========================================  ================================

Bumps are on a 50 um grid of 15 columns and two rows, with 16 um pads. The
layout of the block holds no bump or pad shapes. Each bump lands on the M9
straps of its net, and the sign-off IR analysis feeds each of those straps at
up to five points under the pad (95 points on VDD, 100 on VDD_HZ and 145 on
VSS). In the final database, and so in the LEF, each supply pin is the ends of
its straps at the die's west and east edges, on M1, M2, M6 and M8 for VDD and
VSS and on M8 alone for VDD_HZ.

.. table:: Bump map of the grid stage of the boundary hold build

   ========  ============  ======================  ======================
   x (um)    Over          North row, y = 70.63    South row, y = 20.63
   ========  ============  ======================  ======================
   58.78     ``u_bank0``   VDD_HZ                  VSS
   108.78    ``u_bank0``   VSS                     VDD_HZ
   158.78    ``u_bank1``   VDD_HZ                  VSS
   208.78    ``u_bank1``   VSS                     VDD_HZ
   258.78    ``u_bank1``   VDD_HZ                  VSS
   308.78    top region    VDD                     VDD
   358.78    top region    VDD                     VSS
   408.78    top region    VSS                     VDD
   458.78    top region    VDD                     VSS
   508.78    top region    VDD                     VDD
   558.78    ``u_bank2``   VDD_HZ                  VSS
   608.78    ``u_bank2``   VSS                     VDD_HZ
   658.78    ``u_bank2``   VDD_HZ                  VSS
   708.78    ``u_bank3``   VSS                     VDD_HZ
   758.78    ``u_bank3``   VDD_HZ                  VSS
   ========  ============  ======================  ======================

The sign-off runs take their power from the testbench's workload run at TT,
which accepts 3.364 tile tests per cycle. In it each partition draws 52.0 mW
from VDD_HZ. Its eight SRAMs take 43.4 mW of that, 33.4 mW from their
typical-only views and the 10.0 mW that the specification assigns them for
the IR analysis. The block draws 242.2 mW, of which 208.0 mW is on VDD_HZ and
34.1 mW on VDD, with 10.6 mW of the latter in the two staging SRAMs. These
power figures are estimates, since they rest on the SRAMs' typical-only views
and on the specification's figures.

The static drop limit of 3% at 1.25 times the peak workload's power leaves
2.4% at the workload's power, and the specification shares it out as 2.0%
for the top and 0.4% inside a partition, since the drops of the two levels
add. Sign-off measures each level at the power of the workload run. The
targets check then scales the logic power to the four tests per cycle of the
peak workload (a factor of 1.189, with the SRAM power unchanged) and adds the
partition's drop to the top's on VDD_HZ and VSS.

.. table:: Static IR drop in the release build, from the sign-off
   runs and the targets check, estimates

   ============================  =================  ================  =====
   Supply                        Signed off         At four tests     Limit
                                                    per cycle
   ============================  =================  ================  =====
   VDD, top                      1.414% (9.90 mV)   1.598%            2.0%
   VDD_HZ, top                   1.103% (7.72 mV)   1.137%            2.0%
   VDD_HZ in a partition (its    0.308% (2.16 mV)   0.318%            0.4%
   VDD pin)
   VDD_HZ, both levels                              1.455%            2.4%
   VSS, top                      1.118% (7.83 mV)   1.168%            2.0%
   VSS in a partition            0.297% (2.08 mV)   0.307%            0.4%
   VSS, both levels                                 1.475%            2.4%
   ============================  =================  ================  =====

``make ir-maps`` draws the drop of every supply of both levels from the last
sign-off runs, scaled to the named workload by the targets check's factor for
each net. The maps of the release build are in ``runs/`` (``ir_hzm_top_VDD.png``
and the like).

Clocks
------

============  ======================  ======================================
Clock         Frequency               Source
============  ======================  ======================================
``clk``       1.0 GHz                 core clock shared with the raster
                                      engine and the L2 stop
``pm_clk``    50 MHz, asynchronous    chip power controller
              to ``clk``
``scan_clk``  100 MHz                 test controller, selected for every
                                      register while ``test_mode`` is 1
============  ======================  ======================================

The constraints give every clock 30 ps of setup and 8 ps of hold uncertainty,
and derate cells and wires by 5% early and late (10% on the SRAMs). ``clk``
enters beside the core clock mux. A trunk of buffers along the north channel
feeds a clock gate over the clock pin of each partition. The top region's tree
starts behind a chain of buffers that brings its registers to the partitions'
flops. The ``pm_clk`` tree has a chain of buffers that gives it the core
tree's depth, which keeps the shift paths between the two trees from missing
hold.

The table gives the clock's arrival after its pin in the layout handed over,
the boundary hold build (``runs/boundary_hold_build.rst``), from the top's
sign-off run, one corner a session. Each arrival is the midpoint of the early
and the late arrival, averaged over the top's registers as sign-off takes it.
The partition clock pins are read by the targets check at SS.

.. table:: Clock arrival after the pin in the boundary hold build

   ================================================  ====================  ====================
   Clock and registers                               SS (ps)               FF (ps)
   ================================================  ====================  ====================
   ``clk``, mean over the top's registers            726.2                 418.8
   ``clk`` at the four partition clock pins          440.0 to 460.3
   ``pm_clk``, mean over the sequencer's registers   664.2                 398.3
   ``scan_clk`` in shift, mean over all registers    1,032.8               599.9
   ================================================  ====================  ====================

Sign-off holds every register on a port path within 5% of its clock's period
of that clock's mean arrival, at every corner.

.. table:: Port registers' largest distance from the mean arrival in the
   sign-off run of the top

   ============  ==============  =======  =======  =======  =======
   Clock         Port registers  SS (ps)  TT (ps)  FF (ps)  Limit
   ============  ==============  =======  =======  =======  =======
   ``clk``       1,558           19.2     14.3     14.1     50
   ``pm_clk``    4               62.6     47.9     40.1     1,000
   ``scan_clk``  1,570           337.8    247.0    196.1    500
   ============  ==============  =======  =======  =======  =======

The port budgets count from the mean arrival of the clock at the registers,
not from the ``clk`` pin. At SS that mean is 726.2 ps after the pin, and the
port registers lie within 19.2 ps of it (14.1 ps of the mean of 418.8 ps at
FF). Your clock tree must therefore bring ``clk`` to the pin of the block
about 726 ps at SS (419 ps at FF) ahead of the neighbours' port registers, or
the difference comes out of the budget outside.

A partition clocks its 5,324 flops 284.7 ps after its clock pin at SS on
average (204.5 ps at TT and 159.4 ps at FF), and its port registers lie within
33.5 ps of that mean, by its sign-off run. The targets check finds its flops
between 251.0 and 308.6 ps at SS, and its Liberty views carry the spread as
clock tree paths of 200.2 to 288.4 ps at SS. In the top, the partitions'
registers come out -1.5 to +18.7 ps from the mean of the top's registers at
SS, by the targets check. That figure adds the partition's mean insertion to
the arrival at its clock pin and is therefore an estimate; flat timing, which
links the partitions' netlists, times them in place.

Port budgets
------------

The budgets below are the outside share of each path, as
``flow/sdc/hzm_top.sdc`` and its mode files set them and
``signoff/hzm_top.toml`` and ``signoff/hzm_top.limits.toml`` hold them. They
assume a BUFx2_ASAP7_75t_R driving every input and 5 fF on every output, and
no transition in the block may exceed 320 ps. If the wire from a pin to your
register is longer than that load allows, place a buffer of your own beside
the pin.

.. table:: Top ports in ``func`` and ``bank_off``

   =======================================  ==========  ==================  ==============
   Ports                                    Clock       Input (ps)          Output (ps)
   =======================================  ==========  ==================  ==============
   ``req_*``, ``res_*``                     ``clk``     400 max, 0 min      400 max, 0 min
   ``axi_*``                                ``clk``     550 max, 0 min      550 max, 0 min
   ``pm_off_req``                           ``pm_clk``  10,000 max, 0 min
   ``pm_off_ack``, ``pm_pwr_req``           ``pm_clk``                      600 max, 0 min
   ``scan_out``                             ``clk``                         0, hold only
   ``rst_n``, ``pm_rst_n``, ``pm_pwr_ack``  none        1,000 inside the
                                                        block, no hold
   =======================================  ==========  ==================  ==============

``pm_off_req`` has half the ``pm_clk`` period outside, because the chip's power
controller may sit far off on its own branch of ``pm_clk``. ``pm_off_ack`` and
``pm_pwr_req`` also fall at once from ``pm_rst_n``, through the clear of the
sequencer's reset synchronizer and one gate each, and that path's bound of
1 ns includes their 600 ps outside. The resets and ``pm_pwr_ack`` have no
clock, and each is held to 1 ns from its pin to its synchronizer and, through
the synchronizers' clears, to the ports that they gate.

In ``shift`` every data port is timed to ``scan_clk`` with 4,000 ps outside
on each side (0 min), which leaves the chip's test access logic 4 ns of the
10 ns shift period on either side.

.. table:: Partition ports, ``func`` on ``clk`` and ``shift`` on ``scan_clk``

   =======  ==============  =====================
   Ports    Outside (ps)    Assumed at the port
   =======  ==============  =====================
   inputs   500 max, 0 min  BUFx2_ASAP7_75t_R
   outputs  600 max, 0 min  5 fF
   =======  ==============  =====================

The budgets of the partition are the project's own and count from its mean
register arrival. The top meets them inside the block, so you need them
only to time the partition on its own.

The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off tool, whose
``at_mean_arrival`` takes the register nearest the mean arrival as the
reference of every port delay once the clock tree is built. Your timing run
needs that file, or the reference register named in its place with
``-reference_pin``. The register is taken among the top's own registers, as
sign-off takes it against the partitions' views; a flat run that links the
partitions' netlists must leave their registers out of that choice, as
``check/flat_timing.sh`` does. In the boundary hold build sign-off takes, at
SS and FF: ``u_axi_rd/fill_line[3][79]`` and ``u_axi_rd/fill_line[2][85]``
for ``clk``, ``u_pm_seq/drain_request`` for ``pm_clk``, and in ``shift``
``u_rob/result[11][13]`` and ``u_axi_rd/fill_line[2][86]`` for ``scan_clk``,
each chosen in a session for that corner.

The AXI master issues only single 32-byte beats (``axi_arlen`` and
``axi_awlen`` 0, size 5, INCR) with ``axi_wstrb`` all ones. It has no cache,
protection, QoS, region, lock or user signals, and the interconnect supplies
their values. A read has ID {bank, miss slot}, up to 12 are outstanding per
bank (48 in all), and a write has ID {bank, 4'b0000}.

Power states
------------

.. table:: Power states of ``upf/hzm_top.upf``

   ============  ======  =======  ===================================================
   State         VDD     VDD_HZ   Controls
   ============  ======  =======  ===================================================
   ``func``      ON      ON       ``test_mode`` 0, clamps open
   ``bank_off``  ON      OFF      ``test_mode`` 0, clamps closed, bank clocks stopped
   ``shift``     ON      ON       ``test_mode`` 1, clamps transparent,
                                  ``pm_pwr_req`` forced to 1
   ============  ======  =======  ===================================================

ON is 0.63, 0.70 and 0.77 V at SS, TT and FF. The chip power controller asks
for the partitions to be off by raising ``pm_off_req`` and for them to be on
by lowering it, and you must hold ``pm_off_req`` until ``pm_off_ack`` has
followed it. ``pm_off_req`` is registered at its pin on ``pm_clk``. Each later
step is a request with an acknowledge that crosses a two-flop synchronizer, so
a step takes three ``pm_clk`` edges and no step counts a delay.

The table gives the port levels at each step and the time from the previous
step in rising edges of ``pm_clk``, as the sequencer (``u_pm_seq``) steps
through them. In the release build the reset simulation shows the
12 edges of step 7. The power-sequence simulation of the final netlists
(``check/power_sim.sh``) shows the 2 edges of step 5, and it passed its two
runs with 5,864 results checked.

.. table:: Power sequence at the ports

   ====  =======  =======  =======  =======  ==========================================  ===============================
   Step  off_req  pwr_req  pwr_ack  off_ack  Event                                       pm_clk edges
   ====  =======  =======  =======  =======  ==========================================  ===============================
   0     0        1        1        0        partitions on
   1     1        1        1        0        drain, in which no new test goes to the     the drain starts at the second
                                             banks and every dirty line is written back  edge that sees ``pm_off_req``
                                             and its B response received                 high
   2     1        0        1        0        bank clocks stopped, clamps closed, bank    9 after the sequencer sees the
                                             reset asserted, ``pm_pwr_req`` falls        drain done
   3     1        0        0        0        the regulator switches VDD_HZ off and       the regulator's own time
                                             lowers ``pm_pwr_ack``
   4     1        0        0        1        partitions off                              3 after ``pm_pwr_ack`` falls
   5     0        1        0        1        ``pm_pwr_req`` rises                        2 after ``pm_off_req`` falls
   6     0        1        1        1        the regulator reports VDD_HZ in range       the regulator's own time
   7     0        1        1        0        bank clocks started under reset, reset      12 after ``pm_pwr_ack`` rises,
                                             released, clamps opened, partitions on      3 for each of these four
   ====  =======  =======  =======  =======  ==========================================  ===============================

Step 1 lasts as long as the write-backs and their B responses take, so its
length depends on the L2. In the power-sequence simulation of the final
netlists of the release build, which replays the testbench's power
run, the drain took 21 to 37 ``pm_clk`` edges from its start to the edge at
which the sequencer saw it done in the three power-downs, one of them with the
B responses held back on purpose. While the partitions are not on, every test
is answered ambiguous and a flush at once. Nothing is retained, so the
partitions come back empty.

The regulator of VDD_HZ has these obligations:

* It raises ``pm_pwr_ack`` only once VDD_HZ is within its operating range, and
  lowers it only once VDD_HZ is off. Any switching time is acceptable, and
  soft start is left to the regulator.
* It drives ``pm_pwr_ack`` as a clean level. The block synchronizes it on
  ``pm_clk``, so it may change at any time, but a pulse that the synchronizer
  catches counts as an edge.
* It keeps VDD_HZ within range for at least 10 ns after ``pm_pwr_req`` falls.
  A power-management reset drops ``pm_pwr_req`` at once, and the clamps close
  at an edge of ``clk`` up to five cycles later.
* It keeps VDD_HZ on while ``test_mode`` is 1, since ``pm_pwr_req`` is then
  forced to 1.

The sequencer raises ``pm_pwr_req`` only after it has seen ``pm_pwr_ack`` low,
so the regulator never sees a new request while it still reports the supply
up.

Resets
------

``rst_n`` resets the core and ``pm_rst_n`` the power sequencer. Both are
active low. Each is asserted at once at its domain's ports and released
synchronously two edges of its clock after it rises. ``rst_n`` is also the
reset of the AXI interface, so you must reset the L2 stop's AXI slave port
with it.

.. table:: Reset effects at the ports (the Interface page gives the rest)

   ==============  ============================================  ==========================================
   Reset           At once                                       Then
   ==============  ============================================  ==========================================
   ``rst_n``       ``req_ready``, ``res_valid`` and every AXI    the top and the partitions are emptied and
                   valid and ready fall                          unanswered packets are lost, while the
                                                                 sequencer goes on
   ``pm_rst_n``    ``pm_pwr_req`` and ``pm_off_ack`` fall, and   the sequencer returns to its off values
                   the clamps close within two ``clk`` cycles    without a write-back and powers the
                                                                 partitions up again if ``pm_off_req`` is 0
   ==============  ============================================  ==========================================

The testbench starts the block with both resets low and every clock running.
It holds ``pm_rst_n`` low for four ``pm_clk`` cycles, releases it, and
releases ``rst_n`` about four ``clk`` cycles later. ``req_ready`` stays low
for the two release edges of ``rst_n``, and in the testbench's power run of
the top's sign-off the first packet is taken at the fourth edge. In the reset
simulation of the release build, ``pm_off_ack`` rises at the third
``pm_clk`` edge after ``pm_rst_n`` rises, and with ``pm_off_req`` low
``pm_pwr_req`` rises at the fourth, after which the partitions come up as in
steps 6 and 7. Either reset can also be asserted alone at any time.

Scan
----

The block has full scan with 24 chains between ``scan_in[23:0]`` and
``scan_out[23:0]``, shifted by ``scan_clk``. ``test_mode`` is static during a
test. It selects ``scan_clk`` for every register, makes the clamps
transparent and forces ``pm_pwr_req`` to 1. ``scan_en`` selects shift. Both
must be 0 in functional operation, and ``scan_in`` must be held at 0 outside
shift, because the ``func`` and ``bank_off`` timing modes assume it.

.. table:: Chains of the final netlists of the release build

   ==========================  ================================  ==============
   ``scan_in``, ``scan_out``   Flops                             Length (flops)
   ==========================  ================================  ==============
   [3:0]                       chains 0 to 3 of ``u_bank0``      1,331 each
   [7:4]                       chains 0 to 3 of ``u_bank1``      1,331 each
   [11:8]                      chains 0 to 3 of ``u_bank2``      1,331 each
   [15:12]                     chains 0 to 3 of ``u_bank3``      1,331 each
   [23:16]                     the top's own flops               1,379 to 1,405
   ==========================  ================================  ==============

The longest chain is 1,405 flops (chain 19), so a full load takes 1,405 shift
cycles, and the 32,355 scan flops are all on a chain. Each chain links its
flops through their inverting outputs, so a chain with an odd number of flops
inverts its data. Chain 23 (1,380 flops) passes data through unchanged and
every other chain inverts it. The scan shift simulation
(``check/scan_shift.sh``) shifted every chain of both levels' final netlists
without a mismatch (PASS, 28 chains).

The ``shift`` mode (``flow/sdc/hzm_top_shift.sdc``) sets ``test_mode`` and
``scan_en`` to 1 and holds ``rst_n`` and ``pm_rst_n`` at 1, because the
tester keeps both resets inactive while shifting. It defines ``scan_clk``
alone, at 10 ns. The ``shift`` mode of the partition sets ``scan_en`` to 1 with
``scan_clk`` on its clock pin. Capture (``test_mode`` 1, ``scan_en`` 0) has no
mode of its own. Its paths are the functional ones, which ``func`` times at
1 ns.

Power intent
------------

``upf/hzm_top.upf`` describes two domains, and ``upf/hzm_bank.upf`` the
partition as one domain on its own ``VDD`` and ``VSS``, which the top joins
to VDD_HZ and VSS.

===========  ========================================  ==========  ==============
Domain       Elements                                  Supply      States
===========  ========================================  ==========  ==============
``PD_TOP``   the top region, channels, clamps and      VDD, VSS    ON
             staging SRAMs
``PD_BANK``  ``u_bank0`` to ``u_bank3``                VDD_HZ,     ON, OFF
                                                       VSS
===========  ========================================  ==========  ==============

Every partition output is clamped to 0 in the parent by an AND2 that the RTL
already holds (``g_bank[N].u_port/u_clamp``, 85 per partition). The UPF
describes them with one isolation strategy per partition instance. Its
isolation signal is that partition's ``g_bank[N].u_port/clamp_pass``, active
low, its clamps are on VDD and VSS, and no tool may insert others. The
targets check of the release build finds every one of the 340
partition outputs feeding only these clamps. Partition inputs are not clamped,
because an unpowered input draws no current and the top holds every valid
into a partition at 0 while it is not on. Both domains run at the same
voltage, so there are no level shifters. Nothing is retained, and the block
holds no power switch, since the board regulator switches VDD_HZ.

Hand-off views
--------------

``make views`` collects the views in ``build/views/`` from the final
databases, and first rebuilds whatever they depend on. The table names the
target that makes each view. None of them is committed. ``make -j2 signoff``
collected them from the release build.

.. table:: Hand-off views in ``build/views/``

   =================================  ==========================================  =============================
   View                               Files                                       Made by
   =================================  ==========================================  =============================
   GDS                                ``hzm_top/hzm_top.gds``,                    ``make final-top``,
                                      ``hzm_bank/hzm_bank.gds``                   ``make final-bank``
   LEF of the top                     ``hzm_top/hzm_top.lef``                     ``make views``
   LEF of the partition               ``hzm_bank/hzm_bank.lef``                   ``make abstract-bank``
   Liberty of the top                 ``hzm_top/hzm_top_SS.lib``, ``_TT.lib``,    ``make views``
                                      ``_FF.lib``
   Liberty of the partition           ``hzm_bank/hzm_bank_SS.lib``, ``_TT.lib``,  ``make abstract-bank``
                                      ``_FF.lib``
   Verilog netlist                    ``hzm_top/hzm_top.v``,                      ``make final-top``,
                                      ``hzm_bank/hzm_bank.v``                     ``make final-bank``
   Verilog netlist with supply ports  ``hzm_top/hzm_top_pg.v``,                   ``make views``
                                      ``hzm_bank/hzm_bank_pg.v``
   SPEF by corner                     ``hzm_top/hzm_top_SS.spef``, ``_TT.spef``,  ``make final-top``,
                                      ``_FF.spef``, and the same for              ``make final-bank``
                                      ``hzm_bank``
   SDC of the top by mode             ``hzm_top/hzm_top_func.sdc``,               ``make views``, copied from
                                      ``_bank_off.sdc`` and ``_shift.sdc``, with  ``flow/sdc/``
                                      ``hzm_top.sdc``, which they source
   SDC of the partition by mode       ``hzm_bank/hzm_bank_func.sdc`` and          ``make views``, copied from
                                      ``_shift.sdc``, with ``hzm_bank.sdc``       ``flow/sdc/``
   UPF                                ``hzm_top/hzm_top.upf``,                    ``make views``, copied from
                                      ``hzm_bank/hzm_bank.upf``                   ``upf/``
   pin order                          ``hzm_top/hzm_top_pins_EDGE.csv``,          ``make views``
                                      ``hzm_bank/hzm_bank_pins_EDGE.csv``
   IR drop maps of every supply       ``ir/hzm_top_NET_ir.png``,                  ``make ir-maps``, from the
                                      ``ir/hzm_bank_NET_ir.png``                  last sign-off runs
   =================================  ==========================================  =============================

The GDS holds the SRAMs as empty cells, because the kit's memories have no
layout. ``make views`` writes the top's LEF and its Liberty views with
``flow/scripts/abstract.tcl``, the netlists with supply ports with
``flow/scripts/write_views.tcl`` and the pin-order files with
``flow/pin_order/pin_order.tcl``, each from its level's final database.
``make abstract-bank`` writes the partition's LEF and Liberty views with the
same abstract script from the routed partition. Every Liberty view, of either
level, is written in a session for its corner, from the extracted wires and
without the SDC's driving cells. The slow and typical views give each output
the latest arrival from its clock pin, for setup. The fast view gives each
output the earliest arrival and its slew, for hold, which is what the fast
corner is timed for: its setup figures are optimistic by the spread between
the two, 6.3 to 9.4 ps at the partition's outputs, and setup is a target at
the slow corner alone. None of the views carries a derate, since your timing
run derates their arcs as it does the cells'. The top's views rest on the partition's views
and on the typical-only SRAM views, so their arcs are estimates. The kit has
one extraction rule set, so the SPEF files of the three corners hold the same
extraction. The plain netlists leave out taps, fillers and decaps, and so do
the netlists with supply ports, which connect every other cell to the supplies
that the UPF names. The SDC files need ``/opt/signoff/sdc.tcl``, as given
under `Port budgets`_.

Pin order
---------

The pin-order files in ``flow/pin_order/``, one for each edge of each level,
are generated by ``flow/pin_order/pin_order.tcl`` from the final databases,
and the tables below by ``doc/pin_tables.py`` from those files. Both are
committed. ``make pin-orders`` writes them again from the final databases of
your build and names that build in them (``PIN_ORDER_RUN``), and
``make views`` writes the same files among the views.

Top
~~~

.. include:: pins_hzm_top.inc

Partition
~~~~~~~~~

The top connects every partition pin, so you need this table only for the
views of the partition. Offsets are in the frame of the partition. In
``u_bank2`` and ``u_bank3``, which are mirrored (MY), a pin at x stands at
145.26 - x from the west edge of the instance.

.. include:: pins_hzm_bank.inc
