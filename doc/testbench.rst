Testbench
=========

The top-level testbench ``hzm_tb`` drives ``hzm_top`` through its ports
alone. It offers packets on the request port, takes every result, answers
the AXI master with an L2 model, and answers ``pm_pwr_req`` with a model of
the VDD_HZ regulator. Every result is compared with the reference model,
which is written from the Interface page and the specification and knows
nothing of the RTL. Each partition is tested where it stands in the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/hzm_ref_model.sv``
     - package ``hzm_ref_model_pkg`` with the reference model class
       ``hzm_ref_model`` and the generator ``hzm_random``
   * - ``tb/hzm_tb.sv``
     - top ``hzm_tb``, clocks, resets, request driver, stimulus of every run
   * - ``tb/hzm_l2_slave.sv``
     - AXI4 slave with a memory of metadata lines, wait states, out-of-order
       read data, error injection and a stray B response in the reset
       release. It also drops its transactions after an ``rst_n`` pulse that
       no edge of ``clk`` samples
   * - ``tb/hzm_regulator.sv``
     - VDD_HZ regulator that follows ``pm_pwr_req`` after a switching time
   * - ``tb/hzm_result_checker.sv``
     - result port, ``res_ready`` backpressure and latency measurement

Reference model
---------------

The cache is not visible at the ports, so the model works on the true
metadata: the lines in memory with every update applied in request order.
For each accepted packet it predicts the 16-bit result from the depth and
stencil tables, the range-update table (whose full-coverage column applies
only on a stencil accept), the address mapping, the descriptors, the stale bits, the sticky error flag and
the state of the banks. A test is predicted when it is accepted, so two tests
of one entry are always decided in request order, as the Interface page
requires for tests that meet.

Beside the metadata, the model keeps a shadow of the lines that the banks may
hold, with the surface that fetched each and whether it is dirty. From it the
model predicts how often each line is read and written on AXI between two
checkpoints, which lines a flush writes back, which lines carry the error bit
after a read error, and whether a power-management reset makes the surfaces
stale.

The model also follows the ways and the pseudo-LRU tree of every set of
every bank, by the rules under Replacement on the Interface page. A way
counts as possibly held while its line has a test whose result is still
owed, and a tree bit becomes unknown when a test may or may not have touched.
When every case left open gives the same victim, the model writes that
victim back if it is dirty and expects its next test to read it again. When a
victim is left open, or a test may or may not have been looked up (a test
offered while the banks power up), the model stops following that set. Its
traffic counts are then compared only while the set has been asked to hold
at most four lines, and otherwise not until every line has been invalidated
again. The workload run, for example, predicts all 1,496 of its evictions.

Checks
------

Any failed check prints one line that starts with ``BENCH FAIL`` and ends the
run. For a wrong test result the bench also prints the packet, the stored
entry of every tile, and the outcome and update flag that were expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result
     - every result equals the model's prediction in kind, outcomes, update
       flags and flush error bit, in request order
   * - result port
     - ``res_valid`` and ``res_data`` hold while ``res_ready`` is low, and no
       result arrives without a packet owed
   * - memory
     - after a flush or a power-down every line in the L2 equals the model
   * - AXI traffic
     - while the cache shadow is exact, each line is read and written exactly
       as often as the model predicts (one read for two tests of a cold line,
       one write-back for two updated entries of one line, no write-back of a
       clean or error line, a write-back of a dirty victim and a new read at
       its next test)
   * - write-back and fill waits
     - in the victim run, 40 tests of a dirty victim's way delay the miss's
       AR and AW by at most 6 cycles, and 60 updates of the filled way delay
       the miss's result by at most 8 cycles, against the same tests on
       another way
   * - AXI fields
     - one aligned 32-byte INCR beat, ``wstrb`` all ones, ``wlast`` 1, read ID
       {bank, slot}, write ID {bank, 4'b0000}, valid and payload held until
       ready, bits [63:59] of every written entry 0
   * - read after write
     - no AR for a line is accepted while a write of that line is waiting on
       AW, or has its address beat taken and its B response not yet given
   * - read IDs
     - no AR reuses an ID whose read has not returned
   * - ``rst_n``
     - ``req_ready``, ``res_valid`` and every AXI valid and ready are 0 within
       0.1 ns of ``rst_n`` falling and while it is low, ``req_ready``,
       ``axi_bready`` and ``axi_rready`` are 0 in the two release cycles, and
       a packet offered across the reset is taken within ten cycles. After
       every release the L2 model offers a SLVERR B response in each cycle in
       which ``axi_bready`` is still 0, so a unit that takes it shows an error
       flag or a missing write response in a later flush. The same holds for
       a pulse between two edges of ``clk`` and for pulses over one and two
       edges, after which the other packet offered from inside the pulse is
       answered and a surface loaded before the pulse answers as disabled
   * - ``pm_rst_n``
     - ``pm_pwr_req`` and ``pm_off_ack`` are 0 within 0.5 ns of ``pm_rst_n``
       falling. ``pm_pwr_req`` then stays 0 until two edges of ``pm_clk``
       after ``pm_rst_n`` rises and two edges that see ``pm_pwr_ack`` low,
       and the regulator model fails a rise while ``pm_pwr_ack`` is 1. After
       a pulse over one or two edges of ``pm_clk``, or between two of them,
       VDD_HZ goes down and the banks come back through the normal sequence
   * - power sequence
     - ``pm_pwr_req`` rises only with ``pm_off_req`` low and ``pm_pwr_ack``
       low, and falls only with ``pm_off_req`` high or in ``pm_rst_n``.
       ``pm_off_ack`` rises only with ``pm_pwr_req`` and ``pm_pwr_ack`` low,
       and falls only with ``pm_off_req`` low and both supply signals high.
       When ``pm_pwr_req`` falls at a power-down, no AXI transaction is
       outstanding and every line in the L2 equals the model. When
       ``pm_off_ack`` answers ``pm_off_req``, no AXI transaction is
       outstanding, and no AXI address is taken until ``pm_off_req`` falls.
       A flush offered as ``pm_off_req`` rises has its result offered only
       when every line of its surfaces in the L2 equals the model and has its
       B response
   * - failed write-back
     - a test of a surface accepted while a failed write-back of that surface
       waits for its error response is decided, tile by tile, against the
       range that the unit wrote, or is ambiguous. A decision from the line as
       memory held it before the failed write fails
   * - throughput and latency
     - at least 3.99 tile tests per cycle on hits and at most 16 cycles of
       hit latency
   * - progress
     - a result owed for 4,000 cycles, a request refused for 4,000 cycles or a
       run longer than 400 us fails

Building and running
--------------------

The bench is built with the RTL files of ``design.json`` followed by the
bench files in this order: ``model/hzm_ref_model.sv``,
``tb/hzm_l2_slave.sv``, ``tb/hzm_regulator.sv``,
``tb/hzm_result_checker.sv`` and ``tb/hzm_tb.sv``. The time scale is
1ns/1ps. Sign-off builds it with ``verilator --binary --timing`` and runs it
once for each run below, from the project root, with ``+period_ns=1``
appended. You can do the same by hand:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module hzm_tb \
     -o bench RTL_FILES BENCH_FILES
   obj_dir/bench +test=workload +period_ns=1

``clk`` runs at ``+period_ns`` (1.0 ns unless given), ``pm_clk`` at 20 ns and
``scan_clk`` at 10 ns. ``test_mode``, ``scan_en`` and ``scan_in`` stay 0. Every
run starts with both resets asserted, releases ``pm_rst_n`` and then
``rst_n``, offers an other-type packet in the first cycle after the release,
loads its descriptors, and offers harmless tests (depth and stencil ALWAYS,
no update) until one is accepted by the banks. Every run ends with a flush
of all surfaces, the memory and traffic checks, ``FIGURE cycles`` and
``BENCH PASS``.

Stimulus comes from a generator seeded by the run's name, so a run is the
same on every simulator and netlist. The tile records of a test are drawn
when the packet is offered, from the entry that the model holds at that
moment, so most ranges sit on or next to a stored bound and a missed update
changes the outcome.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Content
     - Design-review findings
   * - ``+test=hit``
     - 3,000 groups that all hit, back to back, with updates. Prints the
       sustained rate and checks that no line is read again
     -
   * - ``+test=latency``
     - 24 single hits on an idle unit. Prints the longest latency
     -
   * - ``+test=update``
     - updates of one entry on consecutive cycles and with gaps of 0 to 11
       cycles, all entries of one line in turn, dense traffic on four regions.
       Every depth function with full and partial coverage
     -
   * - ``+test=miss``
     - two to six consecutive groups in one cold region, in every bank.
       A new test of a line swept from 0 to 47 cycles after its waiting tests,
       so that one meets the last replay. Bursts of misses beyond the miss
       slots with read data out of order
     - R1, R2
   * - ``+test=victim``
     - full sets touched in eight orders of ways, then a miss once the unit
       is quiet, the lines that stay and the evicted one tested again. A
       miss one and two cycles after a hit of its set. A dirty miss ahead of
       40 tests of another way and of the victim's way, and a miss into an
       empty way ahead of 60 updates of another way and of that way. Then a
       miss followed at once by tests of each line of its set, with clean
       and with dirty victims. Evicted dirty lines missed again while their
       write-backs wait on a slow or stopped W channel. Eight cold lines of
       one set back to back
     - R3, R4
   * - ``+test=flush``
     - flush of one surface, then new metadata written into the L2 (clean
       lines included), tests on both sides of a flush, descriptor loads
       between tests, a disabled surface, a flush behind waiting tests,
       back-to-back flushes, a surface whose lines wrap at 2^48
     -
   * - ``+test=backpressure``
     - 1,600 mixed packets on four surfaces with ``res_ready`` low in 40% of
       cycles and stalls of up to 200 cycles, AXI wait states on every
       channel and read data out of order
     -
   * - ``+test=power``
     - ``pm_off_req`` in mid-traffic, tests, a flush and a descriptor load
       while the banks are off, power-up, the stale-surface rule,
       ``pm_off_req`` while a flush of one surface waits for its held B
       responses and the other surfaces hold dirty lines, and a power-down
       with misses in flight and slow write responses. Then ``pm_off_req``
       with accepted tests still waiting in the top, first for request
       credits behind misses whose AR is held, then behind a full reorder
       buffer with ``res_ready`` low, all of which must be looked up and
       written back before ``pm_pwr_req`` falls. Last, a flush of one surface
       and a flush of all surfaces offered as ``pm_off_req`` rises, behind a
       flush that is still writing back
     -
   * - ``+test=resets``
     - ``rst_n`` alone while a write-back address waits for its data, while
       results are held and reads are outstanding, and while the request port
       takes a packet every cycle. ``pm_rst_n`` alone with reads and
       write-backs in flight and a regulator that switches off in 400 ns
       against a pulse of about 70 ns, the stale surfaces that follow (one of
       them only held clean lines), and ``pm_rst_n`` while the banks are off.
       Then ``rst_n`` pulses between two edges of ``clk`` and over one and two
       edges, idle and in mid-traffic, and ``pm_rst_n`` pulses over one edge
       of ``pm_clk`` in mid-traffic, over two edges while idle and from 4 ns to
       10 ns after an edge, each with a regulator that switches off in 30 to
       60 ns. Last, ``rst_n`` for four cycles 190 to 240 cycles after
       ``pm_off_req`` rises behind 20 updating tests, at three phases of
       ``pm_clk``, where the power-down must still end and the unit must
       answer tests and a flush of all surfaces after power-up
     - R10, R11
   * - ``+test=errors``
     - SLVERR and DECERR read responses with waiting tests, the sticky flag
       in the next flush, an update of an error entry, a flush that drops
       error lines, and a SLVERR write response on a flush. Then a dirty line
       evicted into a write-back whose SLVERR response is held, and a LESS
       test of that line whose read waits for the response. Memory still holds
       a range behind the primitive, so a decision from the read would accept
     - R15
   * - ``+test=pitch``
     - region columns of surfaces with pitches of 64 and 96 regions, read
       once and then hit twice with no AXI read
     - R14
   * - ``+test=workload``
     - the peak workload: one group offered every cycle, every test
       updating, one line in eight missing, an L2 without wait states. Prints
       the accepted rate and the window over which it was measured
     - R5

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``hit_tests_per_cycle``
     - hit
     - four times the groups accepted over 2,600 groups after a warm-up of
       200, divided by the cycles they took
   * - ``hit_latency_cycles``
     - latency
     - the most cycles from the edge that accepts a request to the edge after
       which ``res_valid`` is high
   * - ``accepted_tests_per_cycle``
     - workload
     - four times the groups accepted per cycle over the steady part of the
       stream
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - the window of that measurement, for power analysis
   * - ``cycles``
     - every run
     - ``clk`` cycles of the run

Where results may differ
------------------------

The Interface page leaves the moment free at which the top sees
``pm_off_req``, and which tests the banks still hold at ``pm_rst_n``. The
bench keeps its checks exact around these moments as follows.

* Tests accepted before ``pm_off_req`` rises are checked exactly, and tests
  accepted after ``pm_off_ack`` rises must be ambiguous. In between, the
  bench offers only tests on lines already fetched, without update or with
  the NEVER function, which changes no range. A result may be the
  prediction or all ambiguous, and once one is all ambiguous every later one
  must be. A NEVER test answered as ambiguous makes its surface stale.
  Where the bench offers tests while ``pm_off_req`` rises, those without
  update that are taken after it count as tests in between, and their reads
  are not counted.
* After ``pm_off_req`` falls, the same kind of tests may be ambiguous until
  eight cycles after ``pm_off_ack`` falls, and once one is decided every
  later one must be.
* At ``pm_rst_n``, each tile of a test still owed may be the prediction or
  ambiguous without update. The memory is reinitialized and the descriptors
  loaded again before exact checking resumes.
* After an update of an error entry or a flush with a write error, the bench
  waits for the result before it tests that surface again, because the
  moment at which the stale bit is set is not specified. The model sets the
  stale bit of a failed write-back when the bench sees the error response.
  A test of the surface accepted before then may be looked up or not, so
  each of its tiles may be the prediction or ambiguous, its reads are not
  counted, and the bench sends no test with update in that time.
* Results owed at ``rst_n`` are dropped, and the memory then becomes the
  true metadata.

The traffic counts and the pitch run follow the victim rules of the
Interface page, so a line is evicted only when its set has no invalid way
that is free.

What is not checked
-------------------

* The order of AXI transactions of different lines, and the order of fill
  data, which the Interface page leaves free.
* The plane mode and stencil fields of a written entry beyond their equality
  with memory, since a test never changes them.
* Scan, ``test_mode`` and the clamp transparency in test.
* Which tests a core reset loses, and the exact cycle at which a power
  request takes effect.
* Victims that timing leaves open (see Replacement on the Interface page),
  and how long a beat waits when a miss of the same bank is still in flight
  or AXI is not ready.
* Results of tile records with minimum above maximum, which are not
  specified.
