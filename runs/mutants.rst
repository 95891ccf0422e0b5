Mutant check: a slice that the mutant run misread
=================================================

The first mutant run of the top failed before any mutant was applied::

  with no mutant on, run test=hit of hzm_tb does not pass on the RTL as Yosys
  reads it: BENCH FAIL: line 0x000020000000 in the L2 differs from the model
  (test hit, cycle 4097), after: entry 3: memory 0x0000000000000000

All twelve runs failed the same way, while they passed on the RTL itself, and
the partition's mutant run passed. Beats 1 to 3 of every written-back line
came out as 0. The write-back assembly register in ``hzm_axi_wr`` took each
beat through a slice at ``64*beat``. Yosys turns that into a masked write
whose data is shifted by a negative amount, and the Verilog that the mutant
run writes back holds a select that starts below bit 0. Verilator 5.046 reads
that select as if it started at bit 0 for every offset, where the language
places it at ``64*i``. A three-line case showed the same in Verilator and not
in Icarus.

Synthesis maps the shift straight to gates and never writes it back, so the
netlist was not affected. A simulation of the synthesized ``hzm_axi_wr``
beside its RTL over 200,000 random cycles matched on every W beat.

The RTL now writes each beat through one of four fixed slices chosen by a
compare (commit 37b85a2). The function is the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``hzm_top``
     - after the slice fix
     - 26 of 30
     - 17 of 20
   * - ``hzm_top``
     - with the two checks below
     - 27 of 30
     - 18 of 20
   * - ``hzm_bank``
     - both
     - 27 of 30
     - 20 of 20
   * - ``hzm_top``
     - with the replacement and wait checks below
     - 28 of 30
     - 18 of 20
   * - ``hzm_bank``
     - with the replacement and wait checks below
     - 28 of 30
     - 20 of 20

Two survivors were answered with checks inside existing runs. After every
``rst_n`` release the L2 model offers an error B response while
``axi_bready`` is still 0, and the next flush result must show no error. In
the power run a flush waits on held B responses while ``pm_off_req`` rises,
and every dirty line must be in the L2 when ``pm_pwr_req`` falls.

Replacement order and write-back wait
-------------------------------------

Two more survivors sat in the pseudo-LRU tree, and a third was listed for
the write-back starvation guard, while the specification fixed neither the
replacement order nor a bound on how long a write-back may wait. The
Interface page now states both under Replacement and under Write-back and
fill waits. The reference model follows the ways and the tree of every set
and predicts which line each miss writes back and which line is read again.
The victim run first touches full sets in eight orders of ways and misses
once the unit is quiet, then misses one and two cycles after a hit of the
same set, and then times a dirty miss and a fill ahead of runs of tests on
their own way against runs on another way. The RTL is unchanged.

Both levels were run with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage -j 4``, before and after the new checks,
and every other mutant kept its verdict. Bench and coverage passed on both
levels.

.. list-table:: Former survivors
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - ``hzm_top`` 7, ``rtl/bank/hzm_bank_lookup.sv:297``: ``'!way[1]'``
       stuck at 0 in ``u_bank0.u_lookup.live_lru``, the root bit that B3
       sees for one or two cycles after a touch
     - survived
     - caught by ``test=victim``. A miss one cycle after a hit of way 0 in
       set 8 evicts way 1 instead of way 2, and the retest reads that line
       again (line 0x00005800a100 read twice, expected once)
   * - ``hzm_bank`` 9, ``rtl/bank/hzm_bank_evict.sv:132``:
       ``u_evict.turned_bits[0]`` stuck at 1, the stored root bit
     - survived
     - caught by ``test=victim``. In set 0, a miss after touches that end on
       way 3 evicts way 2 instead of way 0, and a line that the model
       expects to be read again is not (line 0x000058003180 read once,
       expected twice)

No mutant of the starvation guard survives in either draw. The one drawn
there, ``'fill_count != '0'`` stuck at 1 in ``u_evict.blocked`` (``hzm_top``
99), stops every bank and was caught by ``test=latency`` before and after.
The guard was therefore checked on copies of the RTL instead. With the hold
tied to 0, or with the write-back term of ``blocked`` removed, the victim run
fails with ``a write-back waited 39 cycles for its way, more than the 6
allowed``. With the fill term removed it fails with ``a fill waited 45 cycles
for its way, more than the 8 allowed``. Each copy passes the other eleven
runs, as did a copy without the hold in ``runs/workload_rate.rst`` before
these checks existed. Copies with the two tree mutants above fail the victim
run alone, as the mutant runs found.

Remaining survivors
-------------------

* The partition's output registers leaving reset one cycle early. The top
  holds every bank input at 0 in that cycle, so no port shows it.
* The tag SRAM enable while idle, the clock gate's test enable and one step
  order of the sequencer, which change nothing at the ports.
* A clamp control register stuck at 1 (``g_bank[3].u_port.clamp_control``),
  a clamp that never closes, from the commit that registers the clamp
  control in each bank port. The bench runs in two states, so an unpowered
  partition still drives its outputs, and ``hold`` masks every valid that
  the bank port takes from a partition from power-down until the partition's
  reset is released. A bench check that forced the partitions' outputs
  unknown while off broke the sign-off rule that a bench does not reach into
  the design, and two-state simulation turned the forced values into
  constants. The four-state power-sequence simulation catches this mutant:
  on a copy of the RTL with the register tied to 1, ``check/power_sim.sh
  --rtl`` reported ``clamp_unknowns=592164`` in its ``resets`` run and
  failed both runs, while the RTL itself passes.
