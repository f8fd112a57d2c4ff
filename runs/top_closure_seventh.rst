Seventh top closure trial: views of the dd46c32 slice
=====================================================

This trial builds the top of commit af3e520 (the same top flow as the sixth
trial) on the timing views of the dd46c32 slice's global routes
(``make views-slice VIEW_STAGE=5_1_grt``, one session a corner), so it sees
the sixth and seventh slice RTL changes. Its aim is the count and the cause
of the tree's hold buffers, which the sixth trial left open.

``make synth-top`` and ``make place-top cts-top`` ran on four threads beside
the slice's detailed route. The first tree step was stopped by the memory
guard of the trial at 03:54, with under 2.5 GB left, after its repair had
ended but before the database was written. ``make cts-top`` then ran again
from the same placement, once the slice's route had ended. The figures are
the flow's own, on two corners at once, from that second run.

.. code-block:: text

   cts: slice insertion delay 351.4 ps (301.9 to 401.0) from guard_slice_ss.lib
   cts: slice insertion delay 232.0 ps (196.3 to 267.7) from guard_slice_ff.lib
   cts: balanced slow slice pins 417.8 417.4 416.9 416.5 416.0 415.6 415.1 414.7, spread 3.0 ps
   cts: balanced fast slice pins 269.2 268.9 268.5 268.2 267.7 267.4 267.0 266.7, spread 2.6 ps
   stage: cts before repair slow setup WNS -125.4 TNS -4472.3 hold WNS -53.2 TNS -2617.0 ps
   stage: cts before repair fast setup WNS 40.7 TNS 0.0 hold WNS -47.5 TNS -16224.6 ps
   [INFO RSZ-0046] Found 4564 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6812 hold buffers.
   stage: cts after repair slow setup WNS -13.8 TNS -105.9 hold WNS 25.0 TNS 0.0 ps
   stage: cts after repair fast setup WNS 40.9 TNS 0.0 hold WNS 9.9 TNS 0.0 ps
   clock_arrival: repaired max top registers 4794 mean 799.6 min 201.3 max 854.1 ps

=========================================== ============== ============== ==============
Stage                                       Fifth trial    Sixth trial    This trial
=========================================== ============== ============== ==============
slice clock pins at SS                      401 to 404 ps  414.6 to       414.7 to
                                                           417.7 ps       417.8 ps
hold endpoints before the tree's repair                    4,036          4,564
hold buffers of the tree's repair           2,197          4,625          6,812
after the repair, SS setup WNS, TNS         -59.2, -4,796  -26.1, -210.1  -13.8, -105.9
                                            ps             ps             ps
after the repair, FF hold WNS               -15.6 ps       +9.7 ps        +9.9 ps
=========================================== ============== ============== ==============

Where the hold buffers go
-------------------------

The scratch script of the slice's fourth closure pass (record: Slice
closure, fourth pass) read this trial's ``4_cts.odb``. It counts 10,406
cells named ``hold*``, the tree's 6,812 and those of the placement, and
follows each chain to its first source and last sink:

=================================================== =========
Source to sink                                      Buffers
=================================================== =========
``link_wr_data`` ports, to input buffers            2,053
input buffers to the slices' ``link_wr_data`` pins  1,292
the slices' ``fabric_wr_data`` pins, to outputs     2,040
the slices' ``link_rsp_data`` pins, to outputs      976
``link_wr_mac`` ports and on to the slice pins      796
``link_req_data`` ports and on to the slice pins    569
the slices' ``fabric_req_data`` pins, to outputs    480
``fabric_rsp_data`` and ``fabric_rsp_tag`` ports    59
scan hops into ``SI`` pins at the top               1,909
other                                               232
=================================================== =========

Almost all buffers sit on the paths that pass through a slice between the
top's ports: top inputs into slice pins, and slice outputs to top outputs.
The top's port delays have a minimum of 0 from its register nearest the
mean clock arrival, as the slice's have from its own. The slices' port
registers are clocked at their pin's arrival plus the slice's insertion
delay, 267 + 232 ps at FF, against a top mean of about 480 to 500 ps, and
the views' fast hold and minimum clock-to-output arcs follow the slice's
earliest registers (196.3 ps of insertion at FF). So each bit that crosses a
slice between two top ports needs the hold time, the uncertainty and the
margin at the top as well as at the slice. Why the count grew from the
sixth trial (4,625) was not settled: the views differ, and this trial's
slice has 276 more flops at the link response outputs. No change was made
for it in this session.

Global route
------------

``make route-top FLOW_CORES=4`` ran from the tree's database and was stopped
once ``5_1_grt.odb`` was written, before detailed routing. The top uses the
stock step's incremental repair and then ``flow/common/post_global_route.tcl``.

.. code-block:: text

   post_global_route: before repair: 0 pins over the slew limit, worst 286.4 ps, 46512 cells
   worst slack max -46.7
   worst slack min 9.4
   post_global_route: no overflow after the repairs
   post_global_route: after repair: 0 pins over the slew limit, worst 246.0 ps, 46736 cells
   worst slack max -64.7
   tns max -1208.6
   worst slack min -7.5

The hook's repairs left setup 18 ps worse and hold 7.5 ps short on the
global routes, which was not looked into. A one-corner probe at SS on
``5_1_grt.odb`` (global-route parasitics, scratch script in the build folder)
reads -65.4 ps, TNS -1,243.6 ps, on 174 endpoints:

======================================================================= ========= ==========
Start to end                                                            Endpoints Worst (ps)
======================================================================= ========= ==========
``u_slice0_err_stage.log_valid_reg`` to its two gates' copies (``ENA``) 8         -65.4
``u_slice0_err_stage.log_valid_reg`` to its own ``D``                   1         -48.4
``u_slice0_err_stage.log_valid_reg`` to ``u_error_log.err_ready[*]``    8         -46.7
``u_slice0_err_stage.log_valid_reg`` to ``slice_ready``, ``skid_valid``  2         -45.3
``u_slice0_err_stage.log_valid_reg`` to ``u_error_log.position[*]``     2         -41.4
``link_rsp_ready[*]`` ports to the slices' ``link_rsp_ready`` pins      8         -20.7
``u_slice7_err_stage.log_data`` to ``u_error_log.record_data``          1         -20.1
``u_slice0_err_stage.log_data`` to ``u_error_log.record_data``          7         -15.4
``fabric_rsp_valid[*]`` ports to the slices' pins                       7         -7.3
the slices' ``scan_out`` pins to their lockup latches                   128       -0.0
======================================================================= ========= ==========

Slice 0's error channel stage leads: its valid flop reaches the log's ready
flops and its own gate enables, and the stage beside the keep-out is the
farthest from the log. The 128 paths from ``scan_out`` into the lockup
latches miss by under 0.05 ps. Those paths were not read further in this
session.
