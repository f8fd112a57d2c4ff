RTL change: link output register
================================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. The sign-off slack check
of the routed second trial of the first slice closure pass
(``runs/slice_closure_first.rst``) reads, in mode ``func``:

.. code-block:: text

   output_setup/func/SS fail -0.051186 ns (at least 0), u_response_merge.offer_stage_reg/QN to link_rsp_data[242]; 122 of 684 endpoints miss, by 1.742 ns in all
   output_setup/func/TT pass 0.042082 ns (at least 0), u_response_merge.offer_stage_reg/QN to link_rsp_data[242]

109 of the 122 failing endpoints are ``link_rsp_data`` bits.

Cause
-----

The link output budget is 420 ps, which leaves 442 ps from the clock pin to
the port at SS. In the frozen RTL, ``link_rsp_valid``, ``link_rsp_data``,
``poison``, ``tag``, ``kind`` and ``last`` come from the AND-OR head select
of ``response_merge``. Its registered selects (``offer_stage``,
``offer_entry``) each fan out to 270 bits, and the select sits with its
entries and its staging register, which take their inputs from the north
edge. The result then crosses the slice on one wire to the south edge.
``flow/guard_slice/place_outputs.tcl`` holds a port's register beside its pin
only when the port leaves a flop through buffers or inverters and that flop
feeds nothing else. No ``link_rsp`` port qualified, and ``link_req_ready`` and
``link_wr_ready`` were flop-driven but their flops also feed the request
check and the write buffer.

Loading port registers with the value that the port would show in the next
cycle keeps the latency. That next value depends on ``fabric_rsp_data`` and
``fabric_rsp_valid`` straight from the north-edge inputs (515 ps budget). A
trial of it missed setup by 64.6 ps on 257 endpoints without wires, and its
paths would cross the whole slice from north to south. That trial has no
record in ``runs/``, and its figures are given as reported for it. It was not
taken further.

Change
------

``rtl/response_output.sv`` is a one-beat valid/ready register between the
merge and the ports. The merge hands its head to it with the register's
ready (``!full | link_rsp_ready``) in place of ``link_rsp_ready``, so the
register loads whenever it is empty or its beat leaves and beats still pass
one a cycle. ``response_merge.sv`` is unchanged, so the bounded proof of
``make unit-fabric-stage`` still applies to it.

The register bank is clocked through one ``clock_gate`` whose enable is that
ready. With a load enable mux, each flop would feed its own input back, and
the flop would no longer drive its port alone. ``link_rsp_ready`` reaches the
gate enable through one OR gate (two with the reset OR of the wrapper).

The merge's ``read_return`` (a fabric read's last beat) is carried with the
beat, and the register raises it to ``config_sink`` when that beat leaves the
port. A key load and a range commit therefore still wait until the last beat
of an old read has left on ``link_rsp``, as the interface document states.

``request_check`` and ``write_buffer`` each get a second ready flop loaded
with the same next value as the first. The port takes the copy, and the
handshake, room and reservation logic keep the original. Both flops are
marked ``keep``, because synthesis would otherwise merge them.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Drives
   * - ``u_response_output.link_rsp_data``, ``poison``, ``tag``, ``kind``,
       ``last``
     - 274
     - gated, no reset
     - its port only
   * - ``u_response_output.link_rsp_valid``
     - 1
     - gated, reset
     - its port only
   * - ``u_response_output.full``
     - 1
     - gated, reset
     - the merge's ready, ``read_return``
   * - ``u_response_output.returning``
     - 1
     - gated, no reset
     - ``read_return``
   * - ``u_request_check.link_req_ready``
     - 1
     - ``guard_clk``, reset
     - its port only
   * - ``u_write_buffer.link_wr_ready``
     - 1
     - ``guard_clk``, reset
     - its port only
   * - total
     - 279
     - one clock gate
     -

The data flops are not reset. The gate is open in reset and while the
register is empty, so they load the merge's idle head, and ``link_rsp_kind``
and ``link_rsp_last`` are known after reset.

Latency
-------

Every response reaches ``link_rsp`` one cycle later than before. Figures from
``make bench`` (``test=latency`` and ``test=workload``) on this change and on
the RTL before it, with the same bench:

======================================= ======= ============= =====
Figure                                  Before  This change   Limit
======================================= ======= ============= =====
``read_response_latency_cycles``        1       2             4
``read_request_latency_cycles``         5       5             5
``request_interval_cycles``             1.00    1.00          1.0
``line_check_cycles``                   72.00   72.00         72
======================================= ======= ============= =====

The interface document promises a read beat on ``link_rsp`` within four
cycles and names no exact response cycle, so no number in it changes. The
specification's read response path named cycle 1 and now names cycle 2.

Bench change
------------

The first bench run on the change failed three runs:

.. code-block:: text

   bench: test=workload FAIL (4.499325425 s): BENCH FAIL slice 0: fabric_rsp_ready high while a local response waited (guard cycle 2071, test workload)
   bench: test=random,seed=1 FAIL (2.706214945 s): BENCH FAIL slice 2: fabric_rsp_ready high while a local response waited (guard cycle 832, test random)
   bench: test=random,seed=2 FAIL (2.794280365 s): BENCH FAIL slice 6: fabric_rsp_ready high while a local response waited (guard cycle 811, test random)

The bench expected ``fabric_rsp_ready`` low in the cycle after any local
response beat waited on ``link_rsp``. The specification's rule is about the
merge: the ready flop is low while a local response waits in the merge.
Without a register in between, a beat waiting on ``link_rsp`` was still in
the merge, which is the cycle that the bench assumed. Now it is in the output
register and has left the merge, so the merge may take fabric beats behind
it. Those beats still reach the link after the local response. The bench now
applies the rule where it still holds at the ports: after the first beat of a
locally poisoned read waits on ``link_rsp``, its second beat still waits in
the merge. The interface document's sentence on ``fabric_rsp_ready`` and the
specification now say which beats hold it low.

Timing of the synthesized netlist
---------------------------------

``make synth-slice`` (two threads) was run on this change and on the RTL
before it. Both netlists were timed in OpenSTA at SS with the diagnostic SS
libraries and ``constraints/guard_slice.func.sdc``, with ideal clocks and no
wires, so the slack figures show the logic only.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This change
   * - cells
     - 96,965
     - 97,375
   * - flops
     - 20,085
     - 20,364
   * - clock gates
     - 223
     - 224
   * - cell area
     - 18,668.1 um2
     - 18,609.2 um2
   * - link outputs that leave a flop through buffers and inverters feeding
       nothing else
     - 0 of 277
     - 277 of 277
   * - worst link output
     - +53.5 ps, ``link_rsp_tag[0]`` from ``u_response_merge.local_read``
     - +352.0 ps, ``link_rsp_data[0]``
   * - worst ``link_rsp_data`` output
     - +176.5 ps
     - +352.0 ps
   * - worst path from ``link_rsp_ready``
     - +186.0 ps, to ``offer_entry[0]``
     - +150.4 ps, to ``owner[0]``

The figures come from a script in the build folder that walks back from each
link output through buffers and inverters to the driving cell and counts every
other load on the way. Before the change, ``link_req_ready`` left its flop
through an inverter and a buffer with 9 other loads on that chain, and
``link_wr_ready`` through an inverter with 4. ``link_rsp_valid`` came from an
``OR2`` and the other ``link_rsp`` ports from logic. Now ``link_req_ready``,
``link_wr_ready``, ``link_rsp_valid``, ``link_rsp_poison`` and
``link_rsp_last`` leave their flop through one inverter, and the other 272
through an inverter and a ``BUFx2`` that Yosys's ``insbuf`` puts where the
register's wire meets the port, with no other load on any of them.
``remove_buffers`` on the synthesized database, in a scratch OpenROAD
session, left every one of the 277 ports driven by one ``INVx1`` from its
flop. The flow runs the same command in its floorplan step
(``REMOVE_ABC_BUFFERS = 1``).

The paths into and out of the new register:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Through
   * - ``link_rsp_ready`` to the gate enable (``u_response_output.u_gate.u_icg``)
     - +344.4 ps
     - ``OR2`` (ready), ``OR2`` (reset), ``ENA``
   * - ``link_rsp_ready`` to ``returning``
     - +357.9 ps
     - the merge's ``read_return``
   * - ``local_read[1]`` to ``link_rsp_poison``, the worst from the merge
     - +455.0 ps
     - the head select behind five buffers
   * - ``full`` to ``u_response_merge.owner[0]``
     - +497.2 ps
     - the merge's handshake
   * - any flop of the register to its port
     - +352.0 ps
     - clock-to-output 51.4 ps, ``INVx1``, ``BUFx2``

The input path from ``link_rsp_ready`` into the merge's owner and selects lost
35.6 ps to the OR with ``full``. The gate enable is the input path to watch
after the clock tree. A gate's clock pin arrives ahead of its registers (about
100 ps for the error queue's input gate in the first closure pass), and the
flow's gate copies share the enable net along the south edge. The 277 flops
are port registers behind those copies, so they also count in sign-off's
clock skew window at the ports, which is open in ``signoff/pending``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 43.7 s for the runs
   * - ``signoff run signoff/guard_slice.toml --only design,bench,mutants,coverage -j 2``
     - design, bench, coverage and mutants pass (figures below)
   * - ``signoff run signoff/guard_top.toml --only design,bench,goals -j 2``
     - design and bench pass, every bench goal passes, ``die_area_um2`` not
       measured
   * - ``make xcheck LEVEL=guard_slice NETLIST=rtl``
     - PASS, 40 cycles, 0 unknown outputs
   * - ``make xcheck LEVEL=guard_top NETLIST=rtl``
     - PASS, 40 guard cycles, 0 unknown outputs
   * - ``make xcheck`` on the synthesized slice netlist
     - PASS, 40 cycles, 0 unknown outputs
   * - ``make synth-slice``
     - 97,375 cells, 20,364 flops

Sign-off's function checks on this change:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1488 s
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage lines pass 99.818 % (at least 90), 1094 of 1096 covered
   coverage branches pass 99.128 % (at least 90), 341 of 344 covered
   goal bench_read_response_latency_cycles pass 2 (at most 4)

One mutant of the draw falls in ``rtl/response_output.sv`` (``read_return``
stuck at 0), and ``test=ahb`` catches it. The three survivors, in
``write_buffer`` and ``config_sink``, are among those that ``tb/README.rst``
lists, and none of them is in the changed code.

The revised ``fabric_rsp_ready`` rule was run on a scratch copy of the RTL in
the build folder whose merge loads ``fabric_rsp_ready`` from the queue count
alone. ``test=random,seed=1`` and ``test=random,seed=2`` fail on it
(``slice 5: fabric_rsp_ready high while a local response waited``, guard
cycle 872, and ``slice 7``, guard cycle 814), and ``test=workload`` passes.

The goals check of the top reads ``die_area_um2`` from a layout and fails
without one, so that run ends in SIGNOFF FAIL with only that item failed.

Not run
-------

No placement, clock tree or routing was run on this change, so the output
setup figure of the routed slice, the gate enable after the tree and the
hold of the new flops are not known. The slice's Liberty views, the top's
flat timing and the top's build rest on the old slice. ``make
unit-fabric-stage`` was not run again, because ``rtl/response_merge.sv`` did
not change. No bounded check compares the ready copies with the original
flops. The gate-level, equivalence and ``rtl`` checks of sign-off were not
run.
