RTL change: link write stage
============================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. Two reports give it.

The first is an OpenSTA report of the project's own on the sign-off
parasitics of the routed closure trial of commit 5d2c8bf (trial 2 of the
record Slice closure, first pass), at SS in mode ``func``. That report has no
record in ``runs/``, and its figures are given as reported for it:

============================================== ==========================================
Item                                           Figure
============================================== ==========================================
worst ``link_wr_data`` path                    -6.5 ps, ``link_wr_data[238]`` to
                                               ``u_write_buffer.u_wbuf1.u_ram/wd_in[238]``
input delay                                    410 ps
pin to SRAM pin                                367.8 ps
of which hold buffers                          183.8 ps, ``hold22872`` (``BUFx2``, 35.2 ps)
                                               and ``hold19965`` (``HB4xp67``, 148.6 ps)
port bits that reach a memory pin unregistered 576 (``link_wr_data`` 512 across both
                                               half memories, ``link_wr_mac`` 64)
============================================== ==========================================

The second is the probe at SS of the Fourth top closure trial at global
route (commit ee7c2a9):

================================================ ==============
Start to end (SS setup, global route)            Endpoints, ps
================================================ ==============
``link_wr_data`` ports to the slices             2,048, -111.3
``link_wr_mac`` ports to the slices              290, -39.6
================================================ ==============

Cause
-----

The fakeram7 macros need about 50 ps of hold at every corner. Each beat was
written from the port in the cycle it was taken, so the only place for that
hold was the port path itself, and the repair put half of the path's delay
into hold buffers. At the top, the input delays count from the top's own
registers, whose clock takes about 1,360 ps at SS in that trial (record
Fifth top closure trial), and a port path has no common clock path for
reconvergence credit. The 5% derates then
take roughly 10% of the clock latency from every port path into a slice.
Only a much shorter path from the slice pin to its first register can absorb
that.

Change
------

``rtl/write_buffer.sv`` captures every link write beat in a register stage
and writes the half memory and ``u_macs`` from it one cycle later.
``rtl/guard_slice.sv`` is unchanged.

The data, MAC and slot flops of the stage sit behind one clock gate
(``u_stage_gate``) whose enable is ``beat_ready``, the registered flop behind
``link_wr_ready``. The stage therefore loads in every cycle in which a beat
may be taken, and no link input reaches the gate. The data and MAC flops
load straight from the pins. Two plain flops, one for each half memory,
record whether a beat was actually taken and stored, and they alone decide
the write. The handshake is unchanged: ``link_wr_ready`` is still a flop that
drives only its port, a beat is taken exactly when it was before, and the
rules of the interface document stay as they are.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Drives
   * - ``u_write_buffer.stage_data``
     - 256
     - gated, no reset
     - write data of ``u_wbuf0`` and ``u_wbuf1``
   * - ``u_write_buffer.stage_mac``
     - 64
     - gated, no reset
     - write data of ``u_macs``
   * - ``u_write_buffer.stage_slot``
     - 6
     - gated, no reset
     - write addresses, the slot that turns ready
   * - ``u_write_buffer.stage_write0``
     - 1
     - ``guard_clk``, reset
     - write of ``u_wbuf0``, reservation of half 0
   * - ``u_write_buffer.stage_write1``
     - 1
     - ``guard_clk``, reset
     - write of ``u_wbuf1`` and ``u_macs``, reservation of half 1, slot ready
   * - total
     - 328
     - one clock gate
     -

The change removes ``filled`` and ``filled_slot`` (7 flops), so the slice
gains 321 flops.

The hazards that the extra cycle opens are closed as follows, each with a
comment in the RTL:

* Shared read port. The feed and the write-out read a half memory only when
  that half is not reserved, and the reservation (``reserve0``, ``reserve1``)
  is now the staged write flag itself. It used to be made a cycle ahead from
  ``beat_ready`` and held whether or not a beat arrived. The staged write is
  known from flops, so the port is reserved exactly in the cycles it is
  written.
* Feed before the last beat. A slot turns ready at the edge that writes its
  second half and MAC, because ``stage_write1`` and ``stage_slot`` take the
  place of ``filled`` and ``filled_slot``. The feed picks a ready slot a cycle
  later and reads ``u_macs`` one cycle after that, so neither the halves nor
  the MAC of a line can be read before its last beat has landed, or in the
  cycle of that write.
* Held read data. The feed and the write-out keep each half's read data in
  the SRAM's output until its next read, and a write leaves that output
  alone, so a staged write during the feed's offer or the write-out's load
  does not disturb them.
* ``framing_valid`` stays at the port in the cycle the beat is taken,
  because the head word that names the write pops with the second beat. It
  needs nothing from the memories.
* A filling slot is still the target of no other action. The request
  check's line compares and the key-load and commit conditions see it as
  occupied from its allocation until it leaves, as before.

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

A beat reaches its memory one cycle later than before. A slot already turned
ready one cycle after its second beat, through ``filled``, and the staged
write lands at that same edge, so a write's check starts in the same cycle as
before (0 cycles later). With ``+trace_slice=3`` the handshakes of
``test=mac_failure``, ``test=config`` and ``test=ownership`` are the same,
cycle for cycle, on both versions. In ``test=workload`` one of slice 3's 87
write done responses leaves one cycle earlier, because the port is no longer
reserved in cycles in which no beat arrives.

Bench
-----

No bench check was changed. Every run passed on the first build of the
change, since no check depends on the cycle in which a beat is written.

The existing runs were seen to catch faults in the new logic. Four scratch
copies of ``rtl/write_buffer.sv`` in the build folder, each with one planted
fault, were built into the bench and run with ``test=workload``,
``test=mac_failure`` and ``test=random`` with seeds 1 and 2:

============================================== ====================================== =====================
Planted fault                                  First failure                          Runs that failed
============================================== ====================================== =====================
feed reads half 0 during its staged write      ``unexpected retry``, workload         all four
write-out reads half 1 during its staged write ``fabric write data is not the last    workload, both random
                                               data received``, workload
slot ready at the first staged beat            ``unexpected retry``, random seed 1    both random
``u_macs`` written from the port a cycle late  ``unexpected retry``, workload         all four
============================================== ====================================== =====================

A slot marked ready at its first staged beat fails only where the sender
leaves a gap between the two beats of a write, which only the random runs do.

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` (4 min 31 s) on this change gave these
figures. The RTL before it was synthesized again the same way in a second
work area, and it reproduces the figures of commit 52398df.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This change
   * - cells
     - 97,375
     - 97,832
   * - flops
     - 20,364
     - 20,685
   * - clock gates
     - 224
     - 225
   * - cell area
     - 18,609.2 um2
     - 18,722.3 um2
   * - SLVT share
     - 18.0%
     - 19.6%
   * - memory write data pins driven from a port
     - 576 of 832
     - 0 of 832
   * - loads of each ``link_wr_data`` and ``link_wr_mac`` input
     - SRAM write data pins (512 and 64)
     - one flop D pin, no buffer
   * - memory pins reached from ``link_wr_valid``
     - ``ce_in`` and ``we_in`` of both halves, ``wen_in`` of ``u_macs``
     - none
   * - flop D pins reached from ``link_wr_valid``
     - 17
     - 12, through at most 7 cells

The connectivity figures come from a script in the build folder that walks
the synthesized database in OpenROAD, forward from each link input through
combinational cells and back from each memory write data pin through buffers
and inverters. Every write data pin of the three 64x256 SRAMs and of
``u_macs`` is now driven by a flop through one inverter. No link write input
reaches a clock gate enable in either netlist. ``link_req_valid`` and
``link_rsp_ready`` each reach one, as before. The 12 flops behind
``link_wr_valid`` are the handshake (``order_count``, ``order_read``,
``beat``, ``beat_ready``, ``link_wr_ready``), the two write flags and
``u_error_queue.framing_held``.

Both netlists were timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, so the
figures show the logic only:

=========================================== ============================ ============================
Path                                        Before                       This change
=========================================== ============================ ============================
``link_wr_data`` setup                      +380.8 ps, to ``wd_in[0]``   +435.3 ps, to ``stage_data``
``link_wr_data`` hold                       -49.7 ps, to ``wd_in[0]``    -14.0 ps, to ``stage_data``
``link_wr_mac`` setup                       +388.4 ps, to ``wdata_in``   +435.3 ps, to ``stage_mac``
``link_wr_mac`` hold                        -55.8 ps, to ``wdata_in``    -14.0 ps, to ``stage_mac``
``link_wr_valid`` setup                     +164.8 ps, to ``ce_in``      +165.8 ps, to ``order_count``
stage to ``u_wbuf0`` and ``u_wbuf1``                                     +677.6 ps setup, +37.7 ps hold
stage to ``u_macs``                                                      +711.2 ps setup, +14.8 ps hold
``u_stage_gate`` enable                                                  +515.7 ps, from a reset copy
whole slice                                 -96.1 ps, 62 endpoints       -9.1 ps, 50 endpoints
=========================================== ============================ ============================

The hold figures at the port pins have no wire and no clock tree. Before the
change every data bit needed about 50 ps of hold delay on its way to the
SRAM. Now each needs about 14 ps on its way to a flop. The failing endpoints
of both whole-slice timings are in the error queue (``read_pointer``, and
``err_ready`` before the change), outside the changed logic.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 43.4 s for the runs (41.6 s before the change)
   * - ``signoff run signoff/guard_slice.toml --only design,bench,mutants,coverage --out build/signoff-fn -j 2``
     - design, bench, coverage and mutants pass (figures below), SIGNOFF
       PARTIAL
   * - ``make check-model unit-keys unit-mac``
     - 15 of 15 model tests pass, ``tests/cases`` matches the generator,
       ``PASS key_block_tb``, ``PASS mac_engine_tb`` at ROUNDS 2, 4 and 8
       (72, 36 and 18 cycles a line), 1 min 12 s
   * - ``make xcheck LEVEL=guard_slice NETLIST=rtl``
     - PASS, 40 cycles, 0 unknown outputs
   * - ``make xcheck`` on the synthesized slice netlist
     - PASS, 40 cycles, 0 unknown outputs
   * - ``make synth-slice FLOW_CORES=2``
     - 97,832 cells, 20,685 flops

The synthesis, sign-off, unit and four-state runs were made before a last
edit that changed only the wording of one comment in the stage, and
``make bench`` was run again after it.

Sign-off's function checks on this change:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1324 s
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage lines pass 99.818 % (at least 90), 1097 of 1099 covered
   coverage branches pass 99.123 % (at least 90), 339 of 342 covered
   figures: bench_line_check_cycles=72 bench_read_request_latency_cycles=5 bench_read_response_latency_cycles=2 bench_request_interval_cycles=1

The three survivors are the write-out state compare that holds back a slot's
notice, the key load's attribute write, and the lost reset of the flag that
says a slot notice is waiting, all among those that the Top-level testbench
notes list. No mutant of the draw fell in the new stage, which is why the
planted faults above were run. The uncovered write buffer branch is the feed's wait for
``line_ready`` in its offer state, outside the changed lines.

Not run
-------

No placement, clock tree or routing was run on this change, so the slice's
routed input timing, the hold repair on the new flops and the top's port
paths into the slices are not known. The 320 stage flops are port registers,
and the flow does not yet hold input registers at the south edge as it holds
output registers. They also count in sign-off's clock skew window at the
ports, which is open in ``signoff/pending``. The rows ``guard_slice:slack``
and ``flat_timing`` in that file list hold misses from ``link_wr_data`` into
the write buffer SRAMs, which this change removes from the netlist. They stay
until a layout of the change is timed. ``link_wr_valid`` still reaches
the handshake flops through up to seven cells (six before the change). The
slice's timing views, the top's flat timing and the top's build rest on the
old slice. Sign-off's gate-level, equivalence and ``rtl`` checks, the scan
shift simulation and ``make ci`` were not run. No bounded check compares the
ports with the RTL before the change, because the two differ by design in
when a write can leave.
