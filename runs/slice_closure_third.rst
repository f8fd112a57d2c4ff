Slice closure, third pass
=========================

This pass builds the slice with everything merged since the second pass: the
link write stage (RTL change 9, ``runs/rtl_change_link_write_stage.rst``),
input budgets of 450 ps on the link side and 555 ps on the fabric side,
``err_ready`` on the configuration bus's 200 ps, the repair of the constant
``test_mode`` net on the global routes, and the timing ECO inside
``route-slice``. It ran as the slice part of ``make signoff SIGNOFF_CLEAN=1``
(placement on four threads, the back end on eight), on the build inputs of
commit 1127bb8.

Chain of fb0177c
----------------

The previous chain, at commit fb0177c (trial C's flow, budgets of 410 and
515 ps), ended with the machine before detailed routing finished. Its figures
at global route, from the flow's own report:

=========================================== ==================================
Item                                        Figure
=========================================== ==================================
tree and repair, setup WNS                  -72.0 ps
global route, setup endpoints found         957
after the flow's repair, WNS and TNS        -72.9 ps, -1,742 ps
worst endpoint                              ``err_ready`` to ``u_error_queue.count[2]_reg``
hold buffers on the global routes           632
slew misses left                            132 pins at up to 1,986 ps, on the inverted
                                            ``test_mode`` net (116 loads)
cells, wire, usage, overflow                106,693, 1,134,878 um, 38.21%, 0
=========================================== ==================================

The ``err_ready`` budget and the repair of constant nets (commits 0799677 and
ab7b2af) came from these figures.

Chain of 1127bb8
----------------

Placement held 1,194 output cells at the link and fabric edges, and 5 outputs
on registers that also feed logic were left free (three ``fabric_req_data``
bits, ``fabric_req_valid`` and ``fabric_wr_valid``). The figures below are
the flow's own, on two corners at once, except the probe rows, which come
from a one-corner OpenROAD session at SS with the flow's constraints
(``constraints/guard_slice.sdc``) on the stage's database, run from a
scratch script in the build folder that is not committed.

=========================================== ===================== =====================
Stage                                       Trial A               This chain
=========================================== ===================== =====================
scan hops on one clock net                  16,542 of 20,068      17,119 of 20,668
register clock arrival at SS                353.0 to 410.5 ps     337.7 to 406.7 ps
hold buffers after the tree                 3,851                 4,818
tree and repair, setup WNS                  -29.8 ps              -112.5 ps, 424 endpoints
probe on the tree, setup WNS, TNS                                 -108.9 ps, -16,896 ps, 694 endpoints
global route usage, overflow                39.87%, 0             38.86%, 0 before the repairs
global route wire length                    1,178,371 um          1,153,675 um
after the repairs on the global routes      -38.5 ps              -82.3 ps, 547 endpoints
hold buffers on the global routes                                 349
slew misses after the repairs               0                     0 (worst 306.6 ps)
cells after global route                    106,270               107,698
probe on the global routes, setup           -38.5 ps (flow)       -86.2 ps, -18,562 ps, 585 endpoints
=========================================== ===================== =====================

The probe on the global routes groups the failing endpoints by start and end
(endpoints, worst slack in ps):

.. code-block:: text

   probe:    34    -86.2  link_rsp_ready -> u_response_output.u_gate.u_icg_copy*/ENA
   probe:     1    -82.9  link_rsp_ready -> u_response_merge.fabric_rsp_ready_reg/D
   probe:     4    -65.0  link_rsp_ready -> u_response_merge.local_count[*]_reg/D
   probe:   370    -60.2  fabric_req_ready -> u_fabric_egress.g_queue[*].stored[*]_reg/D
   probe:     3    -40.8  fabric_req_ready -> u_fabric_egress.queue_count[*]_reg/D
   probe:    36    -39.9  fabric_req_ready -> u_fabric_egress.fabric_req_data[*]_reg/D
   probe:    11    -37.9  link_req_valid -> u_request_check.u_s1_gate.u_icg_copy*/ENA
   probe:    12    -14.3  u_line_tracker.g_entry[*].stored_write_reg/QN -> u_line_tracker.ready[*]_reg/D
   probe:     1    -13.4  link_wr_valid -> u_write_buffer.link_wr_ready_reg/D

Cause
~~~~~

The worst paths all start at handshake inputs, which now take 450 ps (link)
and 555 ps (fabric) of the cycle outside the slice, 40 ps more than in trial
A. On the tree database the worst runs from the ``link_rsp_ready`` pin at
(83.8, 0.0) um through two buffers to the ``OR`` that forms the output
register's ready at (90.8, 205.5) um, beside the response merge, and back
through four buffers to the gate copies along the south edge: 415 ps from
the pin to the enable through 7 buffers and 2 gates, where about 314 ps
remain once the gate's early clock (about 60 ps before the registers' mean),
the uncertainty and the gate's 36 ps setup are taken. The ``OR`` sits in the
north because the same net fed the merge's handshake. The egress queue's 370
slot flops took their data select from ``fabric_req_ready``. Both causes are
removed in the RTL by the sixth and seventh slice changes (run records RTL
change: fabric request ready path, and RTL change: link response ready),
which were made after this chain started and are not in it. The
``link_req_valid`` path to the first stage's gate copies, which lie up to
161 um from the pin, is left for a later change.

The hold buffers after the tree rose from 3,851 to 4,818. The link write
stage puts 576 flops straight behind the link write pins, whose input delays
have a minimum of 0 from the mean register arrival, so each of those flops
clocked after the mean needs hold delay. Their share of the 4,818 was not
counted.

Global route
~~~~~~~~~~~~

The stock step's incremental route after its timing repair, on the first
attempt, ended with one track of overflow in three gcells and stopped at
GRT-0116 after 44 minutes. The repair on the global routes now runs in
``flow/common/post_global_route.tcl`` (commit 00109d0), where the
incremental route may end with overflow and every net is then routed again.
On the second attempt the incremental route again ended with congestion
(GRT-0115). The hook looked for the router's congestion report, which the
incremental route does not write, so it printed no congestion and the
detailed route started with that overflow. Commit 4fc3823 takes the
router's own GRT-0116 as the sign of overflow instead, and it was seen to
catch it on a congested design.

Run time
~~~~~~~~

``make signoff SIGNOFF_CLEAN=1`` started at 19:28 and built the slice's
placement in 50 minutes (synthesis 8.7, global placement 10.2, detailed
placement 6.9 and the placement repair 10.1 of them). The tree took 35.2
minutes, and the first global route stopped after 44 minutes. The second
global route, run by hand with ``make route-slice`` in the same work area,
took 52.0 minutes, 25 of them in the timing repair on the global routes.

Detailed route
~~~~~~~~~~~~~~

The detailed route ran on eight threads from 22:40, on the global routes
with the overflow that the hook missed. It was stopped at 00:18, at the
start of its third pass, so that the CI checks could run alone on the
machine, since beside the router they had been stopped for memory. It has
no result database.

=========== ============ ============ ===========
Pass        Violations   Wall time    Peak memory
=========== ============ ============ ===========
0           35,423       38.5 min     37.0 GB
1           5,699        45.0 min     39.7 GB
=========== ============ ============ ===========

After the first pass the wire was 958,312 um and most markers sat on M2
(eolKeepOut 10,524, Recheck 6,401, Short 2,435). The chain of fb0177c had
21,551 violations after its first pass. Whether the missed overflow or the
4,818 hold buffers of the tree cause the higher count was not found.

Placement of the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make place-slice FLOW_CORES=4`` at commit dd46c32, with the sixth and
seventh slice RTL changes, was compared with the chain's placement at the end
of the placement repair. The per-input rows come from a scratch OpenROAD
session on each ``3_6_place_repair_timing.odb`` at SS with placement
parasitics and no clock tree, so the clock gates' early clocks are not in
them.

=========================================== ========================= =========================
Item                                        Chain (1127bb8)           dd46c32
=========================================== ========================= =========================
placement repair, start                     -152.9 ps, 509 endpoints  -140.9 ps, 77 endpoints
placement repair, end                       +0.2 ps                   +0.1 ps
``link_rsp_ready``, endpoints and worst     20, +1.2 ps               7, +30.3 ps
``fabric_req_ready``, endpoints and worst   445, +6.5 ps              9, -0.7 ps
``link_req_valid``, endpoints and worst     5, +5.6 ps                5, +33.4 ps
``link_wr_valid``, endpoints and worst      12, -1.6 ps               12, -1.4 ps
=========================================== ========================= =========================

The placement repair starts with a sixth of the failing endpoints, and both
inputs reach the endpoints that the synthesized netlists showed. The worst
``fabric_req_ready`` path now ends at ``queue_count[1]``, as the change's
record expected. The tree and routing of this placement were not run.

What was not run
~~~~~~~~~~~~~~~~

The rest of the detailed route, the ECO, fill, GDS, views, the slice's
sign-off run and every later step of ``make signoff``. No figure of this
record comes from sign-off.
