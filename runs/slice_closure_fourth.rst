Slice closure, fourth pass
==========================

This pass takes the placement of commit dd46c32, the first with the sixth
and seventh slice RTL changes (``runs/rtl_change_fabric_ready.rst`` and
``runs/rtl_change_link_response_ready.rst``), through the clock tree and
global route, and then through detailed route and the timing ECO. The
placement ran at FLOW_CORES=4 in the previous pass (record: Slice closure,
third pass, section on the placement of the changed RTL). The back end ran as
``make route-slice FLOW_CORES=8`` in a work area of that commit. Commit
af3e520, where it started, differs from dd46c32 only in records.

The figures are the flow's own, on two corners at once, except the probe
rows. A probe is a one-corner OpenROAD session at SS (or FF, where named)
with ``constraints/guard_slice.sdc`` on the stage's database, run from a
scratch script in the build folder that is not committed.

Clock tree and global route
---------------------------

=========================================== ===================== =====================
Stage                                       Chain of 1127bb8      This pass
=========================================== ===================== =====================
scan hops on one clock net                  17,119 of 20,668      17,446 of 20,946
register clock arrival at SS                337.7 to 406.7 ps     336.3 to 399.2 ps
                                                                  (mean 369.5)
hold endpoints and buffers after the tree   4,818 buffers         2,956 endpoints, 4,439 buffers
tree and repair, setup WNS, TNS             -112.5 ps             -111.4 ps, -3,463 ps
probe on the tree, setup                    -108.9 ps, 694        -109.6 ps, 127 endpoints
                                            endpoints
global route usage, overflow                38.86%, 0             39.00%, 0
global route wire length                    1,153,675 um          1,160,682 um
before the repairs on the global routes                           -79.2 ps, TNS -22,255 ps,
                                                                  114 slew pins
after the repairs on the global routes      -82.3 ps              -75.7 ps, TNS -2,280 ps,
                                                                  hold +6.6 ps
hold buffers on the global routes           349                   386 on 353 endpoints
slew misses after the repairs               0                     0 (worst 224.9 ps)
cells after global route                    107,698               107,981
design area after global route                                    22,076 um2, 54%
probe at global route, setup                -86.2 ps, 585         -53.8 ps, TNS -1,455 ps,
                                            endpoints             63 endpoints
wall time: tree, global route               35 min, 52 min        28.5 min, 50.6 min
=========================================== ===================== =====================

The flow's setup repair on the global routes took 1,788 s of the 50.6
minutes. The incremental route after it ended without overflow, so the full
route of ``flow/common/post_global_route.tcl`` was not needed.

The probe's 63 endpoints at global route:

========================================================================== ========= ==========
Start to end                                                               Endpoints Worst (ps)
========================================================================== ========= ==========
``link_rsp_ready`` to ``u_response_output.u_gate.u_icg_copy*/ENA``         31        -53.8
``link_rsp_ready`` to ``u_response_output.u_gate.u_icg/ENA``               1         -35.2
``fabric_rsp_valid`` to ``u_response_merge.fabric_rsp_ready_reg/D``        1         -29.1
``fabric_req_ready`` to ``u_write_buffer.out_state[*]_reg/D``              1         -28.0
``u_error_queue.read_pointer[*]_reg`` to ``err_data[*]``                   15        -17.4
``fabric_req_ready`` to ``u_fabric_egress.queue_count[*]_reg/D``           2         -13.7
``u_line_tracker.ready[*]_reg`` to ``u_fabric_egress.g_queue[*].stored``   6         -6.9
``u_write_buffer.leave_pick[*]_reg`` to ``u_line_tracker.ready[*]_reg``    1         -5.4
``u_config_sink.load_key[*]_reg`` to ``u_config_sink.key_clear_reg``       1         -3.3
``fabric_req_ready`` to ``u_fabric_egress.u_request_gate.u_icg_copy*``     3         -0.1
``u_reset_sync.second[*]_reg`` to ``u_fabric_egress.g_queue[*].stored``    1         -0.0
========================================================================== ========= ==========

The two RTL changes removed the paths that led the 1127bb8 chain: 370 queue
slot flops from ``fabric_req_ready`` and the merge's handshake from
``link_rsp_ready`` are gone. The ``link_rsp_ready`` path to the output gate
is left, because the enable's two gates sit beside ``full`` at the north
edge (record RTL change: link response gate enable). That record and RTL
change: fabric handshake inputs give the paths and the three RTL changes
made for the next placement. The ``err_data`` outputs leave a four-entry
read mux after ``read_pointer``; they are not changed yet.

Where the hold buffers after the tree go
----------------------------------------

The tree's repair inserted 4,439 hold buffers on 2,956 endpoints, against
3,851 in trial A. A scratch script read ``4_cts.odb`` and followed each cell
named ``hold*`` back to the first cell that is not one, and forward to the
pin that its chain ends on. It counts 4,824 such cells: the tree's 4,439 and 385 that
the placement database already had (counted on ``3_6_place_repair_timing.odb``
by the same kind of script):

=================================================== =========
Source and sink of the chain                        Buffers
=================================================== =========
internal register to a scan input (``SI``)          1,196
internal register to a data input (``D``)           987
internal net to a logic or buffer input             899
``link_wr_data`` port                               744
``fabric_rsp_data`` port                            470
``link_wr_mac`` port                                181
``link_req_data`` port                              111
``cfg_data`` port                                   38
``scan_in`` port                                    29
``fabric_rsp_tag`` port                             27
other ports and pins                                142
=================================================== =========

About 1,600 buffers, a third, sit behind input ports. A probe at FF on
``4_cts.odb`` (placement parasitics, the platform's clock wire figure, so
its clock arrivals read some 50 ps later than the flow's) shows why. The
input delays count from the register nearest the mean clock arrival
(``u_mac_engine.staged_address[30]_reg``, 249.4 ps in that probe), and their
minimum is 0. The path from the pin to a port register is a pin and an input
buffer, about 12 ps at FF. The register needs its hold time (about 5 ps), the
8 ps hold uncertainty and the flow's 10 ps hold margin after its own clock.
``u_write_buffer.stage_data[100]_reg``, behind a gated leaf, is clocked
59 ps after the reference and took five buffers; ``u_response_merge.stage_beat[116]_reg``,
on the register tree, 17.5 ps after it, took three. So every port register
clocked at or after the mean needs two to five buffers at FF. Clocking the
port registers earlier than the mean would remove most of them, but sign-off
keeps every port register within 44.5 ps of the mean at SS, where the tree's
arrivals already spread over 62.9 ps, and the registers behind them would
then launch earlier into their own hold paths. This was not tried.

The scan input hops take the next third. The chains were reordered by leaf
net (17,446 of 20,946 hops on one clock net), so most of these hops connect
registers on the same leaf, where a flop's output to the next scan input
still needs the same hold time, uncertainty and margin.

Detailed route
--------------

The detailed route started at 03:03 from ``5_1_grt.odb`` on eight threads,
with DETAILED_ROUTE_END_ITERATION = 20, while the three RTL changes were
written. Its timing at global route is not met, so the route serves to test
the router on global routes that the hook left free of overflow, and the
ECO stage on a routed database, not to close the slice.

=============== ================ ================
Pass            Chain 1127bb8    This pass
=============== ================ ================
0               35,423           32,947
1               5,699            4,862
2               (stopped)        3,561
3                                126
4                                1
5 (guide tiles)                  0
=============== ================ ================

The route ended clean after its sixth pass, in 2 h 11 min of wall time
(14 h 27 min of processor time in the passes), with a peak of 40.8 GB. Pass
0 took 33.8 minutes at 37.9 GB. The routed wire is 955,124 um (M2 145,836,
M3 329,598, M4 206,709, M5 236,497, M6 36,483 um), and the router's antenna
check found no violation. The chain of 1127bb8, whose global routes had
overflow that the first version of the hook missed, had 5,699 violations
after its second pass; this one, on routes without overflow, 4,862.

RTL changes 12 to 14, placed and routed globally
------------------------------------------------

Commit 376c2ea (RTL changes 12 to 14) was synthesized, placed
(``make place-slice FLOW_CORES=4``), given its tree and routed globally on
four threads in a work area of its own, beside the detailed route above.

=========================================== ===================== =====================
Stage                                       dd46c32               376c2ea
=========================================== ===================== =====================
cells after synthesis                       98,487                98,986
held output cells                           1,192                 1,194
register clock arrival at SS                336.3 to 399.2 ps     336.4 to 408.7 ps
hold endpoints and buffers after the tree   2,956, 4,439          3,041, 4,536
tree and repair, setup WNS, TNS             -111.4 ps, -3,463 ps  -116.3 ps, -3,900 ps
global route usage, overflow                39.00%, 0             39.02%, 0
after the repairs on the global routes      -75.7 ps, -2,280 ps   -70.0 ps, -2,353 ps
slew misses after the repairs               0                     17 (worst 399.4 ps)
hold buffers on the global routes           386                   457
cells after global route                    107,981               108,712
probe at global route, setup                -53.8 ps, 63          -74.6 ps, TNS -2,565 ps,
                                            endpoints             61 endpoints
wall time: tree, global route               28.5 min, 50.6 min    34.0 min, 45.7 min
=========================================== ===================== =====================

The probe's named paths on the two databases (worst slack of each, ps):

================================================================ =========== ===========
Path                                                             dd46c32     376c2ea
================================================================ =========== ===========
``fabric_rsp_valid`` to ``u_response_merge.fabric_rsp_ready``    -29.1       +27.4
``fabric_req_ready`` to ``u_write_buffer.out_state``             -28.0       -1.7
``fabric_req_ready`` to ``u_fabric_egress.queue_count``          -13.7       -15.6
``u_error_queue.read_pointer`` to ``err_data``                   -17.4       +11.0
``link_rsp_ready`` to the output register's gate copies          -53.8       -74.6
``link_rsp_ready`` to ``u_response_merge.fabric_rsp_ready``      passing     -69.1
``link_req_valid`` to the first stage's gate copies              +21.9       -48.9
================================================================ =========== ===========

Changes 13 and 14 did what they were made for. Change 12 did not: the
enable's ``NOR2`` and ``NAND2`` stand at (78.8, 244) um again, because the
one enable net still fed ``full``, ``full_near`` and ``returning`` beside the
merge as well as the 32 gate copies. Commit f48181d gives the gate its own
enable (``gate_load``, from ``full_near``) and keeps ``load`` from ``full``
for the state flops. The path from ``link_rsp_ready`` to the merge's ready
flop at the north edge, through ``local_held``, now reads -69.1 ps. The path
from ``link_req_valid`` to the first stage's gate copies, which passed on
the dd46c32 placement, reads -48.9 ps: its ``NAND2`` stands at (79.5,
161.5) um, 170 um from the pin at (8.9, 0) um, the pattern of the output
register's gate. Neither was changed in this session, and f48181d has not
been placed.

Timing ECO on the routed slice
------------------------------

``make route-slice`` went on into ``make eco-slice`` once the route was
clean. Extraction in its own session wrote ``5_2_eco_before.spef``, and the
stage read it at both corners:

.. code-block:: text

   eco: before slow setup worst -69.5 ps, total -3450.9 ps, 236 failing endpoints
   eco: before slow hold worst -13.3 ps, total -31.5 ps, 3 failing endpoints
   eco: before fast setup worst 66.2 ps, total 0.0 ps, 0 failing endpoints
   eco: before fast hold worst -16.6 ps, total -194.3 ps, 77 failing endpoints
   eco: before, 0 pins over the slew limit

The first run stopped two minutes into the setup repair:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_response_output.u_gate.u_icg_copy19
   Error: eco.tcl, 195 ODB-0370

The stage held every cell that drives a clock net, the clock gates among
them, and the repair tried to move the gate copies' enable pins onto a new
buffer. Commit 2f8f7e6 leaves the gates free (2,003 of them) and holds the
clock nets and the 3,848 nets and buffers of the tree. The mended stage ran
from the same routed database (``make eco-slice ECO_SCRIPT=<the committed
script> ECO_CORES=8``):

.. code-block:: text

   eco: 3848 clock nets and cells held, 2003 clock gates left free
   [INFO RSZ-0046] Found 493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 485 hold buffers.
       final |       0 |      34 |       12 |      0 |     3 |    +0.0% |  -54.887 |     -973.6 |    -1558.1 |     36 | u_response_output.u_gate.u_icg_copy1/ENA
   [INFO RSZ-0038] Inserted 109 buffers in 85 nets.
   eco: 606 cells added, 9 resized, 22 swapped to another threshold voltage, 0 removed
   eco: wires removed from 0 changed nets (0 clock nets), 1212 changed nets had none
   eco: 1296 nets to route (0 clock nets, 84 with unchanged pins), 0 of them without guides
   eco: 1154733 guides of 104118 routed nets held back from the router

The repair's own estimate ends at -54.9 ps on 36 endpoints, led by the
output register's gate copies, which only the RTL can mend. Its detailed
route of the 1,296 nets took the whole die's memory: 41 to 43 GB from its
first pass, 43.4 GB at peak, against 40.8 GB for the full route. Its first
pass took 26.1 minutes and ended with 4,920 violations, 2,397 of them shorts
(M2 607, M3 934, M4 360, M5 360, the rest on vias and M6) and 1,268 end-of-line keep-out markers.
The run was stopped at the start of its second pass, at 06:28, so that CI
could run alone before the session ended. No routed or extracted result of
the ECO exists, and the stage is still not shown to route clean. Why a route of about 1% of
the nets makes that many shorts was not found in this session; the held-back
guides and the 606 new cells placed among routed wires are the first things
to read.
