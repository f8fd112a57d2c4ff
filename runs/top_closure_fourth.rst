Fourth top closure trial
========================

The third trial (``runs/top_closure_third.rst``) left the error log free
over slices 2 and 3, where its paths from slice 7's stage were the worst
group after the ports (-103.9 ps at global route), routed the tree nets
with a wide rule on M4 to M7 that left 11 markers in a scratch route, and
did no repair on the global routes, which the routed 1b2ff0b top paid for
with 518 pins over the slew limit. This trial takes those three on, adds a
clock buffer beside every lockup latch, and is judged at global route as
before.

Changes
-------

* Error log. ``flow/guard_top/slice_registers.tcl`` holds the log's grant
  and record registers (``position``, ``err_ready``, ``record_valid``,
  ``record_data``, ``record_slice`` and their gate, 80 cells) in a box above
  the middle of the stage boxes during global placement, and a region keeps
  them there afterwards:

  .. code-block:: text

     pre_global_place: log registers, 80 cells held in (594.1, 301.9) to (620.0, 312.7) um

* Tree rule on M6 and M7 only, the layers on which the scratch route ended
  clean. M4 and M5 keep the plain width.
* A ``BUFx4_ASAP7_75t_L`` beside each of the 128 lockup latches, fed from the
  latch's former clock net, for the 12 latch clock pins that were over the
  60 ps clock slew limit at TT on the routed 1b2ff0b top.
* Repair of setup, hold and slew on the global routes
  (``SKIP_INCREMENTAL_REPAIR = 0`` and ``flow/common/post_global_route.tcl``
  with a 30% slew margin).

Method
------

The build ran at commit ee7c2a9 on four threads, on the 1b2ff0b slice's
layout with views written again by the present ``write_views.tcl``, whose
input arcs now equal the slice's own timing (``runs/liberty_compare_first.rst``,
second run). The earlier trials used the 1b2ff0b views, whose link input
arcs asked up to 31.7 ps less setup at SS, so the port rows below are not
comparable with theirs.

.. code-block:: text

   make place-top cts-top SLICE_VIEWS=<views written again> FLOW_CORES=4
   ORFS do-5_1_grt on four threads

``flow/guard_top/probe_tree.tcl`` then read ``5_1_grt.odb`` at SS with the
functional constraints and a global route of its own, as in the third trial.

Results
-------

The flow's global route, both corners, flow constraints:

.. code-block:: text

   [INFO RSZ-0094] Found 2380 endpoints with setup violations.
       final |      18 |    2490 |       45 |      1 |    21 |    +0.0% | -106.856 |   -53729.3 |   -53461.6 |   2190 | u_slice6/link_wr_valid
   [INFO RSZ-0032] Inserted 226 hold buffers.
   post_global_route: after repair: 0 pins over the slew limit, worst 252.7 ps, 41709 cells

The probe at SS, functional mode, by group (endpoints, worst ps):

================================================ ============== ==============
Start to end (SS setup, global route)            third trial    this trial
================================================ ============== ==============
all failing endpoints, WNS, TNS (ps)             2,260, -103.9, 4,001, -137.9,
                                                 -60,766        -141,834
``link_wr_data`` ports to the slices             1,865, -83.3   2,048, -111.3
``fabric_rsp_data`` ports to the slices          117, -37.8     1,391, -58.3
``link_wr_mac`` ports to the slices              1, -4.0        290, -39.6
other link and fabric ports to the slices        48, -91.2      103, -137.9
slice 7's error stage to the error log           41, -103.9     14, -31.8
error log to itself                              48, -98.4      9, -33.8
lockup latches to the next slice's ``scan_in``   75, -102.5     112, -127.3
scan ports to their first flop                   10, -53.5      17, -61.2
pins over 320 ps slew (probe)                    29, 365.7 ps   1, 331.1 ps
================================================ ============== ==============

The other ports are the eight control inputs of each slice (64 endpoints),
30 ``fabric_rsp_tag``, 5 ``link_req_data`` and 4 ``fabric_rsp_poison`` bits.
The slice pins arrive at 1,010.6 ps at SS on the probe's global route
(spread 9.2 ps), and the top's 3,508 guard registers sit 12.3 ps after the
slices' pin arrival plus insertion delay on average (-44.4 to +49.3 ps).

What the changes did
--------------------

The error log's region takes its groups from the worst after the ports to
a few tens of picoseconds: slice 7's stage to the log falls from -103.9 to
-31.8 ps and the log's own paths from -98.4 to -33.8 ps. The repair on the
global routes leaves no pin over the slew limit in the flow and one (331.1
ps) in the probe, against 29 in the third trial.

The port paths into the slices are worse, and they are now the whole of the
top's setup problem. Most of the difference is the views: the third trial's
views asked 31.7 ps less setup on the link inputs and 22.6 ps less on the
fabric inputs than the slice needs, which hid that much of each path. Those
groups fail here by 39.6 to 137.9 ps. A port budget of the top, a wire
along the band and down to the slice pin, and the slice's own input path do
not fit one period together, so the fix lies in the budgets or in a register
at the slice's inputs, not in this flow.

The lockup latch paths are 25 ps worse. Their clock buffers add a stage at
the launching side. These paths are timed at the guard period only in the
flow's mode, and sign-off's shift mode times them at 10 ns.

The clock tree step now inserts 4,448 hold buffers, and hold at FF after the
tree reads -60.9 ps on the port paths into the slices before the global
route (-43.2 ps after it). The cause was not analysed.

Not run
-------

Detailed routing, the lockup latches' clock slew after routing, sign-off, and
a build on the slice of the second closure pass, whose outline is larger
(the top derived from it is 1,307.232 x 338.310 um).
