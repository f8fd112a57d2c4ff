RTL change: MAC fresh select
============================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. It is the twentieth
change since the freeze, and it touches ``rtl/mac_engine.sv`` only. The reason
is the sign-off run of the routed slice of commit a40f2ad after its ECO
(record Slice route, ECO and sign-off of the a40f2ad slice), which missed
setup at SS by 42.8 ps on 249 of 44,986 endpoints. Four of them run from
``u_mac_engine.phase_reg`` to ``u_mac_engine.state[0][*]`` at -36.3 ps. The
worst, read at SS from the routed database and its extracted parasitics
(arrival in ps at each cell output, cell location in um):

.. code-block:: text

   slack -36.3 from u_mac_engine.phase_reg/QN to u_mac_engine.state[0][53]_reg/D
        498.0  u_mac_engine.phase_reg/QN (52.4,111.8) SDFHx1_ASAP7_75t_L fanout 4
        571.7  _109261_/Y (52.8,112.6) INVx1_ASAP7_75t_R fanout 2
        695.7  _110849_/Y (59.2,124.5) AND5x1_ASAP7_75t_R fanout 4
        777.4  _111425_/Y (59.6,106.4) OAI21x1_ASAP7_75t_SL fanout 5
        847.9  place16312/Y (51.4,85.9) BUFx10_ASAP7_75t_L fanout 18
        902.2  wire29072/Y (48.5,78.3) BUFx16f_ASAP7_75t_R fanout 47
       1043.2  place16311/Y (39.2,74.8) BUFx2_ASAP7_75t_L fanout 17
       1155.3  _128623_/Y (40.6,66.2) OAI22x1_ASAP7_75t_R fanout 1
       1217.7  _128635_/Y (41.2,91.0) AO32x1_ASAP7_75t_SL fanout 1
       1221.1  u_mac_engine.state[0][53]_reg/D

Cause
-----

The path is the ring control. ``half[ROUNDS-1]`` is decoded from ``phase``
and enters ``enter_half0`` (the ``AND5``), and ``fresh = enter_half0 |
entering`` (the ``OAI21``) then selects the next value of all 256 bits of
``state[0]`` through a buffer tree of 18, 47 and 17 loads, ending in the
``OAI22`` and ``AO32`` of the select at the flop. The same net selects the
four 64-bit subkey registers of stage 0 and feeds ``valid[0]``, ``pass[0]``
and the enable of ``u_fresh_gate``, about 520 loads in all. The inverter and
the ``AND5`` take 198 ps, because a weak ``INVx1`` drives a 12 um wire, and
the tree takes 266 ps.

Every input of the select is a register, so the select can be formed one
cycle earlier from their next values:

.. list-table::
   :header-rows: 1

   * - Input
     - Register, clock
     - Next value outside reset
   * - ``staged_valid``
     - yes, ``u_staging_gate``
     - ``!entering & (key_read | staged_valid)``
   * - ``key_fetch``, ``key_settle``
     - yes, ``clk``
     - ``key_read``, ``key_fetch``
   * - ``entering``
     - yes, ``u_loop_gate``
     - ``enter_half0`` when the loop gate opens, held otherwise
   * - ``phase`` (``half[ROUNDS-1]``)
     - yes, ``u_loop_gate``
     - ``phase + 1`` when the loop gate opens
   * - ``valid[ROUNDS-1]``, ``pass[ROUNDS-1]``
     - yes, ``u_loop_gate``
     - ``valid[ROUNDS-2]``, ``pass[ROUNDS-2]`` when the loop gate opens

``key_read`` is the only term that reads a port (``line_valid``), and it
drops out. ``line_ready`` is low while ``staged_valid`` is set, so a staged
line is never read again, and a staged line keeps the loop gate open. The
half bit flips from one stage to the next, so ``half[ROUNDS-1]`` set now means
that the next edge brings an even slot to the last stage and that
``enter_half0`` is low now. In reset every input clears, and so does the
select.

Change
------

``fresh`` is now a flop that loads ``enter_early | entering_early``:

* ``enter_early = staged_valid & !entering & !key_fetch & half[ROUNDS-1] &
  (!valid[ROUNDS-2] | (pass[ROUNDS-2] == PASSES - 1))``, the entry of half 0
  at the next edge;
* ``entering_early``, which is ``enter_half0`` when the loop gate opens at
  this edge (``loop_enable | test_enable``) and ``entering`` when it stays
  shut.

Four copies, ``fresh_copy[3:0]``, load the same value, and each selects one
64-bit word of ``state[0]``. All five flops carry ``(* keep *)``, which the
slice synthesis script turns into a kept flop each. In the first synthesis
only the copies were kept, and ``fresh`` was merged into the copy of the top
word, which then drove 328 flops. The copies were first named
``fresh_word``, which a netlist query for it also matched with the register
``fresh_word1``, so they were renamed.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Drives
   * - ``u_mac_engine.fresh``
     - 1
     - ``clk``, reset
     - the four subkey registers of stage 0 (256 flops), ``valid[0]``,
       ``pass[0]``, the enable of ``u_fresh_gate``
   * - ``u_mac_engine.fresh_copy``
     - 4
     - ``clk``, reset
     - 64 bits of ``state[0]`` each

The flops run on the ungated clock, as ``key_fetch`` and ``key_settle`` do,
because their inputs change on three clocks and the enable of
``u_fresh_gate`` reads ``fresh`` at every edge. No register changes its
function or reset. The wipe (``reset | test_mode``) still clears
``state[0]`` and the subkey registers ahead of the select. The enables of
``u_line_gate`` (``key_read``), ``u_loop_gate`` (``loop_enable``) and
``u_fresh_gate`` (``key_settle | fresh``) have the same values in every
cycle as before.

Equivalence
-----------

``make unit-mac-select`` (check ``mac-select`` in
``tests/unit/change_equivalence.py``) proves the engine equal to its file at
commit f9733ef at every port, by induction on a match of the two copies'
registers, at the slice's ``ROUNDS`` of 2. Every register is matched with its
namesake, the enable flop of every clock gate model with its namesake, and
``fresh`` and each ``fresh_copy`` bit with the old combinational ``fresh``.
``test_enable`` and ``test_mode`` are free inputs.

Both copies' key SRAM model, their two Threefish rounds, the key schedule and
the four 64-bit adders were cut out of the model, and the old copy reads the
new copy's outputs of each, which are free inputs. The miter compares the
inputs of every cut block at every step (the SRAM's enable, write, address
and data where they are used, the round and schedule inputs, the adder
operands and ``loop_clk``). As in the write buffer's proof, the real block
gives equal outputs whenever its inputs have been equal, so the cut model
stands for the full one. The change touches none of these blocks.

The clock gates are modelled by ``tests/unit/clock_gate_model.sv``, a flop
that samples the enable at the rising edge. With the real latch, the loop
from ``staged_valid`` through ``line_ready`` and ``key_read`` to its own gate
is a combinational loop after ``clk2fflogic``, and the AIGER writer refuses
it. The miter changes its inputs only while the clock is low, so the flop
holds what the latch would.

.. code-block:: text

   unit-mac-select: mutant_unsettled_entry: outputs differ at step 15 (cycle 7), 1 s
   unit-mac-select: mutant_word_entry: ports or register match differ at step 11 (cycle 5), 27 s
   unit-mac-select: early_select: base case holds for 12 steps, 45 s
   unit-mac-select: early_select: induction step holds at depth 2, 37 s
   PASS unit-mac-select (proved by induction, 2 mutants caught)

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Method
     - Result
   * - ``enter_early`` without ``!key_fetch``, half 0 enters before its key
       has settled
     - search, 24 steps, ports only
     - differ at cycle 7
   * - ``fresh_copy[3]`` loads ``enter_early`` alone and misses the entry of
       half 1
     - proof
     - base case breaks at step 11 (cycle 5)

The model has 9,639 latches and 54,674 AND nodes. The whole target took
2 min 19 s with one solver thread.

Bench
-----

``make bench`` passes 12 of 12 runs in 57.6 s. No bench check was changed.
The lines that each run prints (requests, lines checked, cycle counts, the
last guard cycle) are the same as in the bench runs of the sign-off check on
commit f9733ef, for every run.

======================================= ======= ============= =====
Figure                                  Before  This change   Limit
======================================= ======= ============= =====
``read_request_latency_cycles``         5       5             5
``read_response_latency_cycles``        2       2             4
``request_interval_cycles``             1.00    1.00          1.0
``line_check_cycles``                   72.00   72.00         72
======================================= ======= ============= =====

The MAC engine's own bench (``tests/unit/mac_engine_tb.sv``, the sources of
``make unit-mac``) passes at ``ROUNDS`` 2, 4 and 8 on the final file, built
with one thread.

The existing runs catch a fault in the new logic. A scratch copy of
``rtl/mac_engine.sv`` in the build folder, in which ``fresh_copy[3]`` loads
``enter_early`` alone, so that the top word of ``state[0]`` misses the entry
of half 1, was built into the bench. The copy was made before the rename of
the copies, which does not touch the fault.

================== ================================================================ ==============
Run                First failure                                                    Failed checks
================== ================================================================ ==============
``workload``       ``unexpected retry``, slice 0, guard cycle 400                   513
``mac_failure``    ``fabric write poison 1, expected 0``, slice 2, guard cycle 2012 502
``random``, seed 1 ``unexpected retry``, slice 5, guard cycle 899                   1,628
``latency``        none, the run has no writes                                      0
================== ================================================================ ==============

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` on this change took 8 min 34 s. The
figures before the change are those of the synthesized netlist of the parent
commit's RTL, counted in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This change
   * - cells
     - 98,155
     - 99,250
   * - flops
     - 20,966
     - 20,971
   * - clock gates
     - 226
     - 226
   * - cell area
     - 18,816.6 um2
     - 19,032.0 um2
   * - flop pins reached from ``phase_reg``
     - 719, among them all 256 of ``state[0]`` through at most 8 cells and
       the 256 subkey flops of stage 0 through at most 9
     - 204, none in ``state[0]`` or the subkey registers, the five select
       flops through at most 5 cells
   * - flop pins behind the select
     - about 520 on one net
     - 264 behind ``fresh``, 64 behind each bit of ``fresh_copy``

The change adds the five flops and six cells that serve only their inputs.
The other 37 cells of their input cone are shared with ``enter_half0``,
``entering`` and the ring control. The rest of the difference in cells and
area is ABC's mapping of the whole flat slice, which moves with any change to
its input. The first synthesis of this change, without the keep on
``fresh``, gave 98,088 cells and 18,915.7 um2, and the synthesis after the
rename gave the same figures as the one before it. The connectivity figures
come from a script in the build folder that walks the synthesized netlist.

Both netlists were timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, so the
figures show the logic only:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - This change
   * - ``phase_reg`` to ``state[0]``
     - 410.2 ps, +443.2 ps, 8 cells: ``INV``, ``AND5``, ``AOI21``,
       ``AND2``, two buffers of 10 loads, ``AO32``, buffer
     - no path
   * - select to ``state[0]``
     - the same path
     - 306.6 ps from ``fresh_copy[3]``, +539.7 ps, 6 cells
   * - select to the subkey registers
     - 450.4 ps from ``phase_reg``, +400.4 ps, 9 cells
     - 319.7 ps from ``fresh``, +523.9 ps, 8 cells
   * - into the select flops
     -
     - 358.1 ps from ``pass[0][5]``, +484.8 ps, 7 cells
   * - worst into ``state[0]``
     - +332.8 ps, from ``state[1]`` through the round
     - +333.4 ps, the same path
   * - whole slice
     - -21.7 ps at ``err_data`` outputs
     - -11.1 ps at ``err_data`` outputs

In the routed path the inverter, the ``AND5`` and the ``OAI21`` took
279.4 ps between ``phase_reg`` and the buffer tree. They are no longer on
any path to ``state[0]``, whose select now starts at a flop's output. How
much of the tree's 266 ps stays depends on where the four copies are placed.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, every run's report the same as before the change
   * - ``make unit-mac-select``
     - PASS, proved by induction at depth 2, 2 planted faults caught,
       2 min 19 s
   * - MAC engine bench at ``ROUNDS`` 2, 4 and 8
     - pass
   * - ``make synth-slice FLOW_CORES=2``
     - 99,250 cells, 20,971 flops, 8 min 34 s
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff-fn``
     - design, bench, coverage and mutants pass, lock not applicable,
       SIGNOFF PARTIAL, on this change and on commit f9733ef

Sign-off's function checks on commit f9733ef and on this change:

.. list-table::
   :header-rows: 1

   * - Figure
     - f9733ef
     - This change
   * - mutants, all
     - 29 of 30 caught (1 proved equivalent), 96.667 %
     - 29 of 30 caught (1 proved equivalent), 96.667 %
   * - mutants, control
     - 18 of 20 caught, 90 %
     - 18 of 20 caught, 90 %
   * - coverage, lines
     - 1,129 of 1,131, 99.823 %
     - 1,138 of 1,140, 99.825 %
   * - coverage, branches
     - 349 of 352, 99.148 %
     - 353 of 356, 99.157 %
   * - mutants check time
     - 1,327 s
     - 1,240 s

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 1240 s
   figures: bench_line_check_cycles=72 bench_read_request_latency_cycles=5 bench_read_response_latency_cycles=2 bench_request_interval_cycles=1

The three survivors are the same in both runs: the write-out state compare
that holds back a slot's notice, the key load's attribute write and the lost
reset of the flag that says a slot notice is waiting. The draw placed no
mutant in the new select logic, which is why the fault above was planted by
hand. The uncovered MAC engine branch is the staging register's hold, as
before (its line moved by three).

Not run
-------

No placement, clock tree or routing was run on this change, so the routed
slack of the four endpoints is not known, and sign-off's slack check was
not run. The timing figures above have no wires.

The proof covers the slice's ``ROUNDS`` of 2 only. At 4 and 8 the change is
checked by the MAC engine bench alone. The proof models each clock gate by a
flop, so the latch between edges is not part of it, and it cuts the key SRAM,
the rounds, the key schedule and the adders, which this change does not
touch. ``make unit-mac`` itself was not run, because it builds with four
threads; its sources and testbench were built by a script in the build folder
with one. ``make xcheck`` was not run.

The five select flops run on the ungated clock, and their clock power was not
measured. The whole-slice figures at the ``err_data`` outputs are outside the
changed logic and were not looked into.
