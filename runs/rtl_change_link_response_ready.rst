RTL change: link response ready
===============================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. The reason is a
one-corner OpenSTA probe at SS of the slice's clock tree database
(``4_1_cts.odb`` of commit 1127bb8, placement parasitics, propagated clocks)
with ``constraints/guard_slice.sdc``, whose link inputs arrive 450 ps after
the mean register clock. That probe has no record in ``runs/``, and its
figures are given as reported for it:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst slack
   * - ``link_rsp_ready`` to ``u_response_output.u_gate.u_icg_copy*/ENA``
     - 34
     - -108.9 ps
   * - ``link_rsp_ready`` to ``u_response_output.u_gate.u_icg/ENA``
     - 1
     - -91.3 ps
   * - ``link_rsp_ready`` to ``u_response_merge.fabric_rsp_ready_reg/D``
     - 1
     - -82.8 ps
   * - ``link_rsp_ready`` to ``u_response_merge.local_count[*]``
     - 4
     - -72.0 ps
   * - ``link_rsp_ready`` to ``u_response_merge.offer_stage``, ``offer_entry``, ``owner``
     - 5
     - -55.9 ps
   * - ``link_rsp_ready`` to ``u_response_merge.fabric_count``, ``local_read``, ``fabric_read``, ``local_beat``
     - 7
     - -37.3 ps

On the worst path the input arrives at 881 ps and takes 415 ps from the pin
at (83.8, 0.0) um to a gate copy at (133.2, 3.0) um, through seven buffers
and the two ``OR2`` cells ``_121796_`` at (90.8, 205.5) and ``_161839_`` at
(96.1, 234.1). 34 of the 36 gate copies sit along the south edge at
y = 3 um, and the last two at y = 206 and 233 um beside the merge. The gate's
clock pin arrives about 60 ps ahead of the registers, so with the 27 ps
uncertainty and the gate's 36 ps setup about 314 ps remain from pin to
``ENA``.

Cause
-----

The output register took the merge's head with ``head_ready = !full |
link_rsp_ready``, and that one net fed both the register's gate enable and
the merge's handshake. The handshake has many loads in the merge, so the
placer put the ``OR`` beside them, 205 um from the pin, and the signal
crossed the slice twice on its way back to the gate copies at the south
edge. Its path into the merge went on through the pop, count and owner logic.
The registers ``full`` and ``returning`` were behind the same gate. They are
its only registers with loads away from the ports, in the merge and in
``config_sink``, so the two copies beside the merge are taken to be theirs.
No report here lists the registers of each copy.

Change
------

``rtl/response_output.sv`` now has a skid entry between the merge and the
output register, and the merge's ready is a flop (``room``, which synthesis
names ``head_ready_reg``). The merge hands over its head whenever the skid
entry is empty. If the output register is empty or its beat leaves, the head
goes straight into it, in the same cycle as before. Otherwise it waits in
the skid entry, the ready falls, and the output register takes the skid
entry first when its beat leaves. With ``link_rsp_ready`` high the skid entry
is never used, and the merge's handshakes are the same as before, cycle for
cycle.

One skid entry is enough for a beat a cycle, because the output register is
the second entry. The merge stops only while the skid entry is full, and
then the skid entry feeds the register, so the port never waits for a beat
that the merge has. A second entry would add 276 flops for no gain in
throughput.

``full`` and ``returning`` are plain flops with enable muxes, so the gate
drives only the 275 port flops, which ``flow/guard_slice/place_outputs.tcl``
holds at the south edge. Every ``link_rsp`` port still leaves a flop that
drives nothing else. ``read_return`` is unchanged. A fabric read still
counts as returned in the cycle its last beat leaves the port.

The interface document says that a local beat not yet offered on
``link_rsp`` holds ``fabric_rsp_ready`` low. A local beat in the skid entry
has not been offered, so the stage tells the merge (``local_held``) when
one stays there after the edge. That depends on ``link_rsp_ready`` in the
same cycle, because the beat moves on when the port takes the register's
beat. Beside ``read_return``, it is the only path from ``link_rsp_ready``
that leaves the output stage, and it passes three cells.
``rtl/response_merge.sv`` adds ``local_held`` to the ready flop's condition
and gives the stage a flag (``link_rsp_local``) for a local head.
``rtl/guard_slice.sv`` connects the two.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Drives
   * - ``u_response_output.skid_data``, ``skid_poison``, ``skid_tag``,
       ``skid_kind``, ``skid_last``
     - 274
     - gated (``u_skid_gate``, enable ``room & head_valid``), no reset
     - the output register's select
   * - ``u_response_output.skid_return``, ``skid_local``
     - 2
     - the same gate, no reset
     - ``returning``, ``local_held``
   * - ``u_response_output.skid_valid``
     - 1
     - ``guard_clk``, reset
     - the select of the 275 port flops
   * - ``u_response_output.room``
     - 1
     - ``guard_clk``, reset
     - the merge's ready and the skid gate enable
   * - total
     - 278
     - one clock gate
     -

``room`` is always ``!skid_valid``, but it is kept as a flop of its own, so
that the merge's loads and the select loads can be placed apart.

Latency
-------

Figures from ``make bench`` (``test=latency`` and ``test=workload``) on this
change and on the RTL before it, with the same bench:

======================================= ======= ============= =====
Figure                                  Before  This change   Limit
======================================= ======= ============= =====
``read_request_latency_cycles``         5       5             5
``read_response_latency_cycles``        2       2             4
``request_interval_cycles``             1.00    1.00          1.0
``line_check_cycles``                   72.00   72.00         72
======================================= ======= ============= =====

The per-slice lines of ``test=workload`` are also the same on both (22 write
done responses on slice 0 and 23 on each other slice, 927 requests in 1,700
cycles).

Bench
-----

No bench check was changed, and every run passed on the first build of the
change. The random runs take ``link_rsp_ready`` away in 8% (seed 1) and 40%
(seed 2) of the cycles, and ``test=workload`` stalls slice 0's responses
while it drains. Sign-off's coverage finds every line and branch of the
stage covered.

Under back-pressure the merge now empties into the skid entry, so it may take
fabric beats earlier than before. With ``+trace_slice`` on both versions,
slice 0's handshakes in ``test=workload`` are the same, cycle for cycle. In
``test=random`` with seed 2, 7 of slice 0's 116 ``fabric_rsp`` handshakes
come one to three cycles earlier. 13 of slice 7's 112 move, 11 of them earlier
by up to 14 cycles and 2 later by one cycle, and one fabric read (tag
``02b9``) now leaves ahead of a local poisoned read (tag ``02eb``) that it
used to follow. The interface document sets no order between two
responses, only that their beats never interleave. Every run ends in the same
cycle on both versions.

The existing runs were seen to catch faults in the new logic. Scratch copies
of ``rtl/response_output.sv`` in the build folder, each with one planted
fault, were built into the bench and run with all twelve runs:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First failure
     - Runs that failed
   * - ``local_held`` tied low
     - ``slice 7: fabric_rsp_ready high while a local response waited``,
       guard cycle 814
     - ``random``, seed 2
   * - ``full`` loaded from the head alone, as before the change
     - ``slice 7: link_rsp_valid fell before the beat was taken``, guard
       cycle 817
     - ``random``, seed 2

Both fail only in the run that takes ``link_rsp_ready`` away most often.
The first needs a local read's second beat to land in the skid entry, and
the second needs the register to take the skid entry while the merge has no
head.

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` was run on this change, and on the RTL
before it in a second work area, where it reproduces the figures of commit
563df0e.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This change
   * - cells
     - 97,832
     - 97,614
   * - flops
     - 20,685
     - 20,963
   * - clock gates
     - 225
     - 226
   * - cell area
     - 18,722.3 um2
     - 18,753.6 um2
   * - SLVT share
     - 19.6%
     - 17.0%

The cell area grows by 31.3 um2, less than the new flops take, because the
mapping elsewhere came out smaller. With the scan swap of the 278 flops at
0.0729 um2 each (about 20 um2), the change adds about 0.13 points of
utilization to the 41,025 um2 core.

Both netlists were timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, so the
figures show the logic only. The script is in the build folder.

=============================================== ======================================= =======================================
Path                                            Before                                  This change
=============================================== ======================================= =======================================
endpoints reached from ``link_rsp_ready``       20, 17 of them in the merge             7, 1 in the merge
worst path from ``link_rsp_ready``              +102.3 ps, 9 cells, to                  +291.1 ps, 3 cells, to ``skid_valid``
                                                ``fabric_rsp_ready``
``link_rsp_ready`` to ``u_gate`` enable         +307.0 ps, ``OR2`` with 5 loads and     +302.8 ps, ``NOR2`` with 3 loads and
                                                ``OR2``                                 ``NAND2``
``link_rsp_ready`` to ``fabric_rsp_ready``      +102.3 ps, 9 cells                      +292.8 ps, 3 cells
``room`` to the merge, worst                                                            +487.5 ps, to ``offer_entry[0]``
merge head to ``u_skid_gate`` enable                                                    +557.1 ps, from ``fabric_count[0]``
``skid_valid`` to the port flops                                                        +578.1 ps, through three buffers
worst ``link_rsp`` output                       +352.0 ps                               +352.0 ps
whole slice                                     -9.1 ps, 99 endpoints                   -40.3 ps, 108 endpoints
=============================================== ======================================= =======================================

The seven endpoints after the change are ``skid_valid``, ``room``,
``full``, ``returning``, the gate enable, ``fabric_rsp_ready`` and
``u_config_sink.returned``. Before it, the merge's ``owner``,
``offer_stage``, ``offer_entry``, ``local_count``, ``local_read``,
``local_beat``, ``fabric_count`` and ``fabric_read`` were reached as well.
The ``OR2`` cells ``_121796_`` and ``_161839_`` of the probe are the first
two cells of the old gate enable path in the synthesized netlist, so the
probe's netlist is the one timed here.

The failing endpoints of both timings are outside the changed logic. Before
the change they are 50 ``err_data`` outputs (-9.1 ps) and 49 flops of
``u_fabric_egress`` (worst -1.6 ps). After it they are 60 ``err_data``
outputs (-5.0 ps) and 48 flops of ``u_fabric_egress``, the worst
``queue_count[2]`` at -40.3 ps from ``fabric_req_ready`` through nine cells,
which read +27.6 ps before. Only the mapping of that logic changed.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 52.4 s for the runs after the last edit (46.4 s before it)
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff-fn``
     - design, bench, coverage and mutants pass (figures below), lock not
       applicable, SIGNOFF PARTIAL
   * - ``make synth-slice FLOW_CORES=2``
     - 97,614 cells, 20,963 flops
   * - ``make unit-fabric-stage``
     - PASS, no output differs from the frozen merge in 21 cycles from reset
       with ``local_held`` low (1,942 s), mutant caught at cycle 3

The miter of ``make unit-fabric-stage`` now ties the merge's new
``local_held`` input low, since the frozen merge has no output stage, so the
proof shows that the merge is unchanged apart from that input. It was run
after the last edit.

The synthesis, sign-off, timing and planted-fault runs were made before a
last edit that changed only the wording of one comment in the stage, and
``make bench`` was run again after it.

Sign-off's function checks on this change:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 1759 s
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage lines pass 99.822 % (at least 90), 1122 of 1124 covered
   coverage branches pass 99.148 % (at least 90), 349 of 352 covered
   figures: bench_line_check_cycles=72 bench_read_request_latency_cycles=5 bench_read_response_latency_cycles=2 bench_request_interval_cycles=1

The same command was run with ``-j 3`` on a copy of the RTL before the change
in the build folder:

=================== =========================== ===========================
Figure              Before                      This change
=================== =========================== ===========================
mutants, all        29 of 30 (96.667%)          29 of 30 (96.667%)
mutants, control    18 of 20 (90%)              18 of 20 (90%)
coverage, lines     1097 of 1099 (99.818%)      1122 of 1124 (99.822%)
coverage, branches  339 of 342 (99.123%)        349 of 352 (99.148%)
=================== =========================== ===========================

Both runs drew the same mutants and gave each the same verdict, though 12
of them were caught first by another run. The three
survivors are the write-out state compare that holds back a slot's notice,
the key load's attribute write and the lost reset of the flag that says a
slot notice is waiting, the same three as before and none in the changed
files. The one mutant in ``rtl/response_output.sv``, ``read_return`` stuck
at 0, is caught by ``test=ahb``. No mutant of the draw fell in the skid
entry, which is why the planted faults above were run. The uncovered lines
and branches are the same as before, all outside the changed files.

Not run
-------

No placement, clock tree or routing was run on this change, so the probe's
paths have not been timed on a layout of it. In particular the path from
``link_rsp_ready`` to ``fabric_rsp_ready``, a flop held at the north edge,
still crosses the slice once, now through three cells in place of nine, and
its wire is not known. Where the gate copies and the skid entry land, and
the hold repair on the new flops, are also not known. The
``u_fabric_egress.queue_count[2]`` miss above is unrepaired in the
synthesized netlist. Sign-off's gate-level, equivalence and ``rtl`` checks, the
four-state runs and ``make ci`` were not run.
