Ninth top closure trial: the routed slice's views
=================================================

This trial builds the top of commit f9733ef on the timing views of the routed
a40f2ad slice. The views were written from the slice's final database and
SPEF (``VIEW_STAGE=6_final``), one corner a session, from
``constraints/guard_slice.func.sdc``. Every earlier trial ran on views of a
slice at global route. The top RTL and its synthesis are the eighth trial's
(12,883 cells, 4,667 flops). The trial looks at hold at the slice pins, the
port paths into the slices that the eighth trial read at -12 to -34 ps, and
the error log's record select chain.

The slice's clock on the routed views
-------------------------------------

The tree step took the slice's insertion delay as the midpoint of the
view's earliest and latest clock tree path. The slice's own port delays
count from the mean clock arrival of its registers, not from that midpoint.
The session that writes each view now also writes that mean, with the same
constraints and no driving cell on the clock port:

========================================== ====================== ======================
Figure (nominal, ps)                       Global-route views     Routed views
                                           (dd46c32)              (a40f2ad)
========================================== ====================== ======================
clock tree paths at SS                     301.9 to 401.0         292.2 to 388.9
midpoint at SS                             351.4                  340.5
register mean at SS                                               330.2
clock tree paths at FF                     196.3 to 267.7         194.8 to 262.9
midpoint at FF                             232.0                  228.8
register mean at FF                                               218.2
``guard_clk`` pin capacitance              15.5 fF                24.6 fF
setup arc at ``link_rsp_ready``, SS rise   66.0                   -8.0
========================================== ====================== ======================

On the routed slice the midpoint sits 10.3 ps after the register mean at SS
and 10.6 ps after it at FF. The larger pin capacitance puts the slice pins
about 10 ps later at the tree stage (427.5 against 417.8 ps at SS).

A scratch session read the eighth trial's ``5_1_grt.odb`` with the routed
views at both corners. The top's 4,685 ``guard_clk`` registers have a mean
of 712.4 ps at SS and 424.7 ps at FF. The 128 lockup latches on the feeds
arrive at 440.7 and 263.5 ps and pull that mean 7.6 and 4.5 ps before the
taps' registers. The slices' registers, pin arrival plus register mean, are
clocked here:

=================================== ============ ============
Slices                              SS (ps)      FF (ps)
=================================== ============ ============
0 to 3 and 6, pin                   366.5        219.5
0 to 3 and 6, registers             696.7        437.7
4, 5 and 7, pin                     356.5        208.5
4, 5 and 7, registers               686.7        426.7
top registers' mean                 712.4        424.7
=================================== ============ ============

The top's mean lies 15.7 to 25.7 ps after the slices' registers at SS and
2.0 to 13.0 ps before them at FF. Both offsets cost the port paths into the
slices, setup at SS and hold at FF. On these views every port path into the
slices passes in the eighth trial's global route. Its FF hold from the ports into the slice pins keeps
+1.6 ps (``link_req_data[1]`` into ``u_slice6``, one-corner session), and
the one-corner FF probe finds only two endpoints inside the top. The -37.8 ps
on 129 endpoints of the whole sign-off runs on the 1b2ff0b builds was not
seen at global route on these views.

Fix
---

``flow/common/write_views.tcl`` writes ``guard_slice_ss.mean`` and
``guard_slice_ff.mean`` beside the views. ``flow/guard_top/cts.tcl`` takes
the mean as the slice's insertion delay and falls back to the midpoint, with
a warning, only for views without it. It also gives the lockup latches their
clock buffers before the balancing, and aims every tap past the slices'
registers by the latches' share of the top's register mean (7.3 ps at SS and
4.9 ps at FF here). Were both corners met, the mean of all the top's
registers, from which the constraints take their reference register, would
then lie at the slices' registers.

This trial's views were written before the change. So the committed
``write_views.tcl`` ran again on the slice's final database at SS and FF
into the build folder, where its two Liberty files came out identical to the
trial's, and the tree step read the two means with
``TOP_ORFS_ARGS="SLICE_SS_MEAN=... SLICE_FF_MEAN=..."``.

Tree
----

``make synth-top``, ``make place-top SLICE_VIEWS=/var/cache/t9-views`` and
``make cts-top`` ran on four threads. The placement's own report read
+25.3 ps at SS. The figures are the flow's own, at both corners:

.. code-block:: text

   cts: slice register mean 330.2 ps from .../guard_slice_ss.mean, clock tree paths 292.2 to 388.9 ps
   cts: slice register mean 218.2 ps from .../guard_slice_ff.mean, clock tree paths 194.8 to 262.9 ps
   cts: 128 lockup latches and 4557 tap registers, taps aimed 7.3 ps slow and 4.9 ps fast past the slices
   cts: top registers' mean 774.2 ps slow, 477.9 ps fast, slices' registers 756.1 and 494.7 ps
   cts: balanced slow slice pins 427.5 427.1 426.6 426.2 425.6 425.2 424.8 424.4, spread 3.0 ps
   stage: cts before repair slow setup WNS -136.4 TNS -3266.8 hold WNS -57.6 TNS -3588.6 ps
   stage: cts before repair fast setup WNS 40.5 TNS 0.0 hold WNS -51.9 TNS -6835.0 ps
   [INFO RSZ-0046] Found 3446 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3980 hold buffers.
   stage: cts after repair slow setup WNS -11.5 TNS -11.5 hold WNS 22.5 TNS 0.0 ps
   stage: cts after repair fast setup WNS 40.7 TNS 0.0 hold WNS 5.4 TNS 0.0 ps

The chains came out with the eighth trial's counts on eight of the nine taps
(10, 10, 9, 8, 8, 9, 9 and 12), and the west tap with its one register took
13 against 11. The changes of target nearly cancel on this slice. The
mean is about 21 ps below the eighth trial's midpoint at SS and 14 ps below
it at FF, while the larger pin capacitance and the latches' share add about 17 and
14 ps. After the balancing the top's mean is still 18.1 ps late at SS and
16.8 ps early at FF. The slices' registers arrive at FF after 0.654 of their
SS latency and the top's after 0.617. A chain buffer moves both corners
nearly in the slices' ratio (0.65), so the gap of about 35 ps between the
corners stays whatever the count.

The tree's repair put in 3,980 hold buffers against 6,530, and the
placement's 2,408 against 3,586. The scratch script of the seventh trial
followed each ``hold*`` chain at the tree stage to its source and sink:

=================================================== ========= =========
Source to sink                                      Eighth    This trial
=================================================== ========= =========
``link_wr_data`` ports, to input buffers            2,034     1,105
input buffers to the slices' ``link_wr_data`` pins  1,104     13
``link_wr_mac`` ports and on to the slice pins      667       487
``link_req_data`` ports and on to the slice pins    516       111
``fabric_rsp_data`` ports                           13        57
the slices' ``fabric_wr_data`` pins, to outputs     2,040     405
the slices' ``link_rsp_data`` pins, to outputs      976       1,858
the slices' ``link_rsp_tag`` and ``kind`` pins      under 5   103
the slices' ``fabric_req_data`` pins, to outputs    480       under 5
scan hops and other                                 2,286     2,249
all                                                 10,116    6,388
=================================================== ========= =========

The tree sits where the eighth trial's did, so the drop follows the routed
views' arcs, not the new targets. The input side lost most of its buffers,
and the slices' ``link_rsp_data`` outputs nearly doubled theirs.

Global route
------------

The route ran from the tree's database as ORFS's ``do-grt``, with the same
settings as ``make route-top``, and stopped after ``5_1_grt.odb``. No
detailed route was started.

.. code-block:: text

   post_global_route: before repair: 1 pins over the slew limit, worst 459.4 ps, 42254 cells
   worst slack max -54.4
   worst slack min 8.7
   post_global_route: no overflow after the repairs
   post_global_route: after repair: 22 pins over the slew limit, worst 356.5 ps, 42498 cells
   worst slack max -16.9
   tns max -71.3
   worst slack min -10.4

The one-corner probe at SS (the scratch script, its grouping and slack
lines mended in a copy in the build folder as in the eighth trial) reads
-16.9 ps, TNS -71.3 ps, on 137 endpoints. The eighth trial's own figures are
on the global-route views, and the column beside them reads its database
with the routed views:

================================================================= ========= ====== ========== ==========
Start to end                                                      Endpoints Eighth Eighth,    This trial
                                                                            (ps)   routed     (ps)
                                                                                   views (ps)
================================================================= ========= ====== ========== ==========
``u_slice0_err_stage.log_data`` to ``u_error_log.record_data``    3         -2.5   -2.5       -16.9
``u_slice7_err_stage.log_data`` to ``u_error_log.record_data``    4         -18.1  -18.1      -15.5
``u_guard_reset_sync.copy`` to the bridge's result gate (``ENA``) 2                           -0.9
``u_error_log.position[*]`` to ``u_error_log.record_data``        0         -1.3   -1.3       passes
``link_rsp_ready[*]`` ports to the slices' pins                   0         -33.9  +44.7      +60.7
``fabric_rsp_valid[*]`` ports to the slices' pins                 0         -18.0  +40.0      +31.2
``link_req_valid[*]`` ports to the slices' pins                   0         -12.5  +26.1      +53.7
``fabric_req_ready[*]`` ports to the slices' pins                 0         -12.2  +46.8      +56.1
the slices' ``scan_out`` pins to their lockup latches             128       -0.0   -0.0       -0.0
================================================================= ========= ====== ========== ==========

A one-corner probe at FF reads hold -10.4 ps, TNS -20.4 ps, on two scan
inputs inside the top (``u_slice5_err_stage.log_valid`` to a ``log_data``
``SI``, and ``u_error_log.count`` to a ``head_record`` ``SI``). The eighth
trial's database on the same views reads -9.8 ps on two others. The ports
into the slice pins pass at FF with 14.6 ps or more, against 1.6 ps:

========================================= ============== ==============
Worst FF hold into the slice pins (ps)    Eighth, routed This trial
                                          views
========================================= ============== ==============
``link_wr_data``                          +5.9           +14.6
``link_wr_mac``                           +12.5          +14.6
``link_req_data``                         +1.6           +16.2
``fabric_rsp_valid``                      +19.5          +34.9
``fabric_req_ready``                      +21.0          +31.1
========================================= ============== ==============

======================================= ========================== ==========================
Figure                                  Eighth trial               This trial
======================================= ========================== ==========================
placement repair, hold buffers          3,586                      2,408
tree repair, hold endpoints             4,554                      3,446
tree repair, hold buffers               6,530                      3,980
before the repair, FF hold WNS, TNS     -65.0, -15,544.6 ps        -51.9, -6,835.0 ps
after the repair, SS setup WNS, TNS     -13.8, -99.8 ps            -11.5, -11.5 ps
after the repair, FF hold WNS           +7.2 ps                    +5.4 ps
global route, flow setup WNS, TNS       -19.8, -179.9 ps           -16.9, -71.3 ps
global route, flow hold WNS             -9.8 ps                    -10.4 ps
global route probe, SS setup            -33.9 ps, 168 endpoints    -16.9 ps, 137 endpoints
global route probe, SS hold             +22.2 ps                   -8.0 ps
global route probe, FF hold                                        -10.4 ps, 2 endpoints
cells after the route's repairs         46,330                     42,498
======================================= ========================== ==========================

The eighth trial's figures are on the global-route views, so the rows mix
the change of views with the change of flow.

Port paths and their reference
------------------------------

The port delays count from the register nearest the mean clock arrival. In
this trial that is ``u_guard_registers.range_owner[0]_reg`` at SS (745.7 ps
late arrival) and ``u_guard_registers.range_index[0]_reg`` at FF. In the
eighth trial it was ``u_slice5_err_stage.log_data[0]_reg`` on tap 4 at SS
(772.8 ps), while the mean was the same 712.4 ps. The port data
therefore start 27.1 ps earlier in this trial, and ``link_rsp_ready`` keeps
16.0 ps more than the eighth trial's database on the same views. The data of
the eighth trial came late for two reasons. Its reference register arrived
24.8 ps after the mean (772.8 against 1.05 x 712.4 ps), and its views asked
66.0 ps of setup at ``link_rsp_ready`` where the routed slice asks -8.0 ps.
The second is the larger part, and it went with the views. The flow was not
changed for the port paths, since none of them misses on the routed views.

Record select chain
-------------------

Both end stages' record paths still miss. Slice 0's worst path in this
trial runs from ``log_data[42]``, whose ``SDFHx1`` drives 15.6 fF itself
(130.9 ps), through two ``BUFx3`` repeaters of 93 ps each, a ``NAND2x1``
(140.4 ps, 169.4 ps slew), an ``OA211x2`` of RVT (124.9 ps), an ``OR3x1``
(103.0 ps, 204.7 ps slew), a ``BUFx6f`` and the final ``OA21x2``. Slice 7's
worst path in the eighth trial's database has the same form. Weak cells
drive the long wires between the chain's gates, which stand along the row
beside the stages whose data each takes. Holding the chain's gates in the
log's box, or sizing them, is a placement change and was not made in this
trial.

What is left
------------

The route's repair left 22 pins over the slew limit (worst 356.5 ps), where
the eighth trial left none, and two reset copy paths into the bridge's
result gate miss by 0.9 ps. Neither was looked into. The tree's corners
still differ by about 35 ps, since the taps' registers and the slices'
registers scale differently from SS to FF. The lockup latches' share moves
the tap targets by 7.3 and 4.9 ps, but no trial has yet separated its
effect from that of the views.

Only the global route was probed, at SS and at FF. No detailed route,
extraction or sign-off ran, so the sign-off's hold at the slice pins is not
known on these views. The bench and mutants were not run, since the RTL did
not change. ``make floorplan-top`` rewrote ``signoff/guard_top.bumps.toml``
with a column of bumps at x = 1,270 um that the committed file lacks. The
file was left as committed.

Detailed route, stopped
-----------------------

The ninth trial's top was then taken on by ``make route-top`` on four
threads, from the same views with their mean arrival files, so the tree was
built again first (30 min 35 s) and the global route with its repairs too
(36 min 1 s). Those two steps gave the figures above. The detailed route's
first pass took 60 min 14 s with a peak of 11.9 GB and left 14,959
violations. The second pass had reached 70% with 6,520 violations after
54 minutes when the run was stopped, so that the session's other checks could
run alone:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14959.
   [INFO DRT-0267] cpu time = 03:50:54, elapsed time = 01:00:14, memory = 10629.50 (MB), peak = 11895.45 (MB)
       Completing 70% with 6520 violations.
       elapsed time = 00:54:03, memory = 11466.37 (MB).

No routed top database exists from this flow, and the top's pending rows for
routing, drc, lvs, clocks and electrical still rest on the 1b2ff0b top. On
four threads the top's route alone needs more than two hours, so the next run
gives it eight.
