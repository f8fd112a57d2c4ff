RTL change: fabric request ready path
=====================================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. The reason is a
one-corner OpenSTA probe at SS of the slice's clock tree database of commit
1127bb8 (``4_1_cts.odb``, placement parasitics, propagated clocks) with
``constraints/guard_slice.sdc``. The fabric inputs are budgeted at 555 ps
from the mean register clock arrival, and ``fabric_req_ready`` sits at
(79.4, 288.4) um on the north edge of the 145.4 x 288.6 um slice. That probe
has no record in ``runs/``, and its figures are given as reported for it:

===================================================================== ========= ===========
Start to end                                                          Endpoints Worst slack
===================================================================== ========= ===========
``fabric_req_ready`` to ``u_fabric_egress.queue_count[*]``            3         -51.1 ps
``fabric_req_ready`` to ``u_fabric_egress.g_queue[*].stored[*]``      369       -50.0 ps
``fabric_req_ready`` to ``u_fabric_egress.queue_read[*]``             2         -32.1 ps
``fabric_req_ready`` to ``u_write_buffer.out_state[*]``               1         -26.4 ps
``fabric_req_ready`` to the ``u_request_gate`` enable and its copies  5         -23.4 ps
``fabric_req_ready`` to ``u_fabric_egress.fabric_req_data[*]``        62        -23.1 ps
===================================================================== ========= ===========

Cause
-----

The last change before the freeze took ``fabric_req_ready`` off the queue's
clock gates (run record Slice clock tree with copied clock gates), but the
input still chose the data of the first free slot. That slot took the
decided read when the read had to wait and the side word when the read went
straight to the register, and whether it went straight depended on
``register_free``, which is ``!fabric_req_valid | fabric_req_ready``. So the input selected the D pins of
every queue slot, since any slot can be the first free one. The count's next
value added the decided read and subtracted the pop, both behind the input,
and the request register's data select used the pop as well.

Change
------

``rtl/fabric_egress.sv`` writes a decided read into the first free slot in
every cycle in which it arrives, and the side word into the slot after it.
Without a decided read the side word takes the first free slot, as before.
No slot's enable or data depends on ``fabric_req_ready`` now. When the read
goes straight to the register, its slot is written but not counted, and the
read pointer moves past it. The pointer therefore advances with every load
of the request register, whether the word came from the queue or from the
decision.

================================== ======================================== ========================================
Register                           Before                                   This change
================================== ======================================== ========================================
``g_queue[*].stored``              first free slot takes the decided read   first free slot takes the decided read
                                   only when it waits                       whenever it arrives
``queue_read``                     advances on a pop                        advances on every load
``queue_count``                    count + push - pop, all behind the input both sums formed first, one picked by
                                                                            the load
``fabric_req_data``                word selected by the pop                 word selected by ``queue_count != 0``
``fabric_req_valid``               loads ``request_load``                   loads ``request_waiting``
================================== ======================================== ========================================

The register's word can be selected by the count alone, because it loads
only when the register is free. ``fabric_req_valid`` loads in the same cycles
as before, and ``request_waiting`` is the load without the input. No flop is
added or removed, and the queue keeps its six slots and the order in which
words leave. ``fabric_req_ready`` now reaches ``queue_read``,
``queue_count``, ``fabric_req_valid``, the enable of ``u_request_gate`` and,
through ``write_left``, ``u_write_buffer.out_state``.

The reset opens the request register's gate. In a reset cycle in which a
request waits on the port and the queue is not empty, the register now loads
the head slot where it loaded the decided read. ``fabric_req_valid`` is low
after that edge, so the word is never offered.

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

With ``+trace_slice`` set to slices 0, 2 and 3, the handshakes of
``test=workload``, ``test=latency``, ``test=tracker``, ``test=ownership`` and
both random runs are the same, cycle for cycle, on both versions.

Port comparison
---------------

``make unit-fabric-egress`` compares the ports of the changed file with
those of the frozen one (commit b3ac0e5) in a bounded search from reset,
with the same method and script as ``make unit-error-input``. Its harness
offers a decided read and a side word only into free slots, as the request
check's room test does, and compares ``fabric_req_data`` only while
``fabric_req_valid`` is high, for the reason given above. Two mutants of the
changed file are run first:

======================================================= ======================================
Run                                                     Result
======================================================= ======================================
read pointer moves on pops only                         differ at cycle 3
read sent straight to the register stays counted        differ at cycle 2
the file in the worktree                                undecided at the 3,540 s limit, no
                                                        difference in the first 37 solver
                                                        steps (18 cycles)
======================================================= ======================================

The check therefore fails as committed. Both mutants are found within three
cycles, but the search of the changed file reached 18 of its 24 cycles in
the hour, which is short of the 20 cycles that its comment derives for a
full queue at every pointer offset. For longer runs the evidence is the
handshake traces above, which match cycle for cycle.

Two unbounded attempts on the same miter (``miter.aig`` of the run above,
3,417 inputs, 3,112 latches, 21,834 AND nodes) were made afterwards by hand
in the build folder, each in ``yosys-abc`` on one thread with a 7,200 s
limit: ``strash; scorr; pdr`` (register correspondence took the latches to
3,071, then property-directed reachability) and ``strash; dprove``. Both
ended undecided: ``pdr`` reached its frame 12 at the limit, and ``dprove``
was stopped by hand after about 95 minutes, its last line in frame 11 at
5,667 s. The check stays a listed miss. A smaller miter, with the slot data narrowed to
a few bits, would need an argument that the queue treats every data bit
alike; it was not built.

Bench
-----

No bench check was changed, and every run passed on the first build of the
change. A scratch copy of ``rtl/fabric_egress.sv`` in the build folder whose
read pointer moves only on a pop, so that it does not skip a read sent
straight to the register, was built into the bench in place of the file:

=================== ============ ================================================================
Run                 Result       First failure
=================== ============ ================================================================
``random,seed=1``   FAIL, 9      slice 2 tag 174, ``request left for the fabric twice``, cycle 1192
``random,seed=2``   FAIL, 19     slice 3 tag 1c2, ``request left for the fabric twice``, cycle 910
``workload``        pass
``latency``         pass
``tracker``         pass
``ownership``       pass
``mac_failure``     pass
``config``          pass
=================== ============ ================================================================

The fault shows only when a read goes straight to the register in the same
cycle as a side word enters the queue. The side word then waits behind the
read's stale slot, and the read leaves twice. Of the runs tried, only the
two random runs do both in one cycle with the register free. The port
comparison's mutant with the same fault differs at cycle 3.

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` on this change gave these figures. The RTL
before it was synthesized the same way in a second work area, and it
reproduces the figures of commit 563df0e.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This change
   * - cells
     - 97,832
     - 96,930
   * - flops
     - 20,685
     - 20,685
   * - clock gates
     - 225
     - 225
   * - cell area
     - 18,722.3 um2
     - 18,602.9 um2
   * - SLVT share
     - 19.6%
     - 19.8%
   * - endpoints reached from ``fabric_req_ready``
     - 445
     - 9

Both netlists were timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, so the
figures show the logic only:

=============================================== ========== ============= ===========
Endpoints from ``fabric_req_ready``             Before     This change   Endpoints
=============================================== ========== ============= ===========
``u_fabric_egress.g_queue[*].stored[*]``        -3.4 ps    not reached   372, then 0
``u_fabric_egress.queue_count[*]``              +27.6 ps   +85.4 ps      3
``u_fabric_egress.fabric_req_data[*]``          +84.3 ps   not reached   64, then 0
``u_fabric_egress.queue_read[*]``               +93.0 ps   +120.2 ps     3
``u_write_buffer.out_state[*]``                 +151.8 ps  +149.8 ps     1
``u_request_gate`` enable                       +169.5 ps  +189.5 ps     1
``u_fabric_egress.fabric_req_valid``            +173.3 ps  +217.9 ps     1
whole slice                                     -9.1 ps,   +5.0 ps,
                                                99 failing none failing
=============================================== ========== ============= ===========

Before the change 49 of the 372 slot D pins failed from the input, through
eight cells. The path to ``queue_count`` now arrives 58.9 ps earlier, but it
still passes seven cells, because ABC merged the late select into the adder.
ABC is given a driving cell and a load but no input delays, so it has no
reason to keep the input last. The other 50 failing endpoints before the
change were ``err_data`` outputs at -9.1 ps, which read +5.0 ps after it.
The error queue is not changed, so that difference comes from the mapping of
the whole netlist, not from this change. ``out_state`` is reached through
``write_left`` by the same four cells in both netlists, and its miss in the
probe comes from the wire between the north edge and the write buffer.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 42.4 s for the runs (49.7 s before the change)
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff-fn``
     - design, bench, coverage and mutants pass (figures below), lock not
       applicable, SIGNOFF PARTIAL, 29 min 24 s
   * - the same without ``lock``, on an archive of commit 1127bb8 in the
       build folder
     - design, bench, coverage and mutants pass, SIGNOFF PARTIAL, 28 min 48 s
   * - ``make unit-fabric-egress``
     - FAIL, undecided at its time limit (above)
   * - ``make xcheck LEVEL=guard_slice NETLIST=rtl``
     - PASS, 40 cycles, 0 unknown outputs
   * - ``make synth-slice FLOW_CORES=2``
     - 96,930 cells, 20,685 flops

Sign-off's function checks on this change (its ``lock`` check reported
not applicable in that work area, which held no locked limits):

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 1763 s
   figures: bench_line_check_cycles=72 bench_read_request_latency_cycles=5 bench_read_response_latency_cycles=2 bench_request_interval_cycles=1

=================== ===================== =====================
Figure              Before                This change
=================== ===================== =====================
mutants, all        29 of 30, 96.667 %    29 of 30, 96.667 %
mutants, control    18 of 20, 90 %        18 of 20, 90 %
lines covered       1,097 of 1,099        1,097 of 1,099
branches covered    339 of 342, 99.123 %  341 of 344, 99.128 %
=================== ===================== =====================

The survivors are the same three on both versions, all outside the egress:
the write-out state compare that holds back a slot's notice, the key load's
attribute write, and the lost reset of the flag that says a slot notice is
waiting. Two mutants of both draws fell in ``rtl/fabric_egress.sv``, an
inverted bit of ``fabric_req_data`` and a stuck ``fabric_wr_last``, and both
were caught. None fell in the changed lines, which is why the planted fault
above was run. The branch count rose from 342 to 344 with the change, and
the uncovered lines and branches are the same as before it. Both sign-off
runs used two jobs, to leave one thread of the machine's three for the runs
beside them.

Not run
-------

No placement, clock tree or routing was run on this change, so the slice's
routed input timing and the figures of the probe on the changed netlist are
not known. The path to ``queue_count`` gained 58.9 ps in the synthesized
netlist against a 51.1 ps miss in the probe, which leaves little in hand
once wires are added, and ABC did not keep the input last in it. The path
to ``u_write_buffer.out_state`` through ``write_left`` is not changed, so
its -26.4 ps in the probe stands. The probe's five copies of the
``u_request_gate`` enable come from the clock tree stage, so the synthesized
netlist shows one. The slice's timing views, the top's flat timing and the
top's build rest on the old slice. Sign-off's gate-level, equivalence and
``rtl`` checks, the scan shift simulation, the unit MAC and key tests and
``make ci`` were not run. The bounded port comparison did not reach its
bound.
