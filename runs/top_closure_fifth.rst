Fifth top closure trial: the clock pin in the middle of the north edge
======================================================================

The fourth trial (``runs/top_closure_fourth.rst``) left the port paths into
the slices as the whole of the top's setup problem: 4,001 endpoints at SS,
worst -137.9 ps, at global route. This trial finds the cause in the clock
latency that those paths carry and moves the ``guard_clk`` pin to cut it.

Cause
-----

An own OpenSTA report on the fourth trial's global-route database (placement
parasitics, SS, functional mode) shows the worst ``link_wr_data`` path of
``u_slice3``:

.. code-block:: text

   1361.1 ^ u_config_broadcast.g_slice[4].valid_reg/CLK (SDFHx1_ASAP7_75t_L)
    355.0 1716.1 v input external delay
   1737.2 v u_slice3/link_wr_data[230] (guard_slice)
   ...
   1786.6 ^ u_slice3/guard_clk (guard_slice)
    -27.0 1759.6   clock uncertainty
      0.0 1759.6   clock reconvergence pessimism
   -104.8 1654.8   library setup time
    -82.4   slack (VIOLATED)

The input delay counts from the top register nearest the mean arrival
(``at_mean_arrival``), whose clock path takes 1,361.1 ps with the late
derate. The slice pin is captured at 897.6 ps with the early derate. The two
clock paths share the trunk up to ``guard_clk_trunk_10``, about 600 ps, but
the timer applies no reconvergence credit to a delay counted from a
register's clock pin. Sign-off's setup reports of the 1b2ff0b top show 0.0
on its port paths as well. With
the 5% derates each port path into a slice therefore loses about a tenth of
the launch and capture latencies, about 130 ps at SS, against about 35 ps
inside the slice, whose own latency is about 330 ps. The top's port budget
(355 ps on the link side) and the slice's (410 ps) leave 55 ps between them
for the top's buffer and wire, which this loss overruns.

Most of that latency was the trunk. The pin stood on the west edge at
y = 54 um, and eleven BUFx12 stages, about 92 um apart, carried the clock
about 920 um up the west column and along the band to the middle of the row
before the H-tree began, about 600 ps at SS.

Change
------

* ``flow/guard_top/floorplan.tcl`` places ``guard_clk`` on the north edge,
  midway between the clock pins of ``u_slice0`` and ``u_slice7``, over the
  channel between ``u_slice3`` and ``u_slice4``. ``fabric_clk`` stays first
  on the west edge.
* ``flow/guard_top/clock_tree.tcl`` starts the trunk below the pin on the
  spine row and runs it to the middle of the row, which is now one buffer.
  ``TOP_TREE_COLUMN_X`` is gone.

The H-tree, the taps, the delay chains and every other setting are those of
the fourth trial.

Method
------

The build ran at commit fb0177c with the change, on four threads, on the
same slice views as the fourth trial (the 1b2ff0b slice, views written
again by the present ``write_views.tcl``), so that the clock pin is the
only difference:

.. code-block:: text

   make place-top cts-top SLICE_VIEWS=<views> FLOW_CORES=4
   ORFS do-5_1_grt on four threads
   flow/guard_top/probe_tree.tcl at SS on 5_1_grt.odb, functional mode, own global route

Results
-------

After the tree and its repair (flow report):

.. code-block:: text

   cts: built slow slice pins 403.8 403.4 402.9 402.6 402.2 401.8 401.3 400.9, spread 2.9 ps
   cts: built fast slice pins 264.5 264.1 263.7 263.4 263.2 262.8 262.5 262.2, spread 2.3 ps
   stage: cts after repair slow setup WNS -59.2 TNS -4796.0 hold WNS 24.3 TNS 0.0 ps
   stage: cts after repair fast setup WNS 133.8 TNS 0.0 hold WNS -15.6 TNS -127.4 ps

The probe at SS on the global routes:

.. code-block:: text

   probe: 5_1_grt.odb ss: 3508 top guard registers against slice pins plus insertion (756.4 ps): mean +21.2, min -38.5, max +58.0, 5% +6.8, 95% +42.0 ps
   probe: 5_1_grt.odb ss: func max failing endpoints 968 WNS -77.7 TNS -14852.1 ps
   probe: 5_1_grt.odb ss: func min failing endpoints 0 WNS 0.0 TNS 0.0 ps

==================================================== ==================== ====================
Figure                                               Fourth trial         This trial
==================================================== ==================== ====================
slice pins after the tree, SS / FF (ps)              957 to 960 /         401 to 404 /
                                                     630 to 632           262 to 265
hold buffers from the tree's repair                  4,448                2,197
after the tree's repair, SS setup WNS, TNS (ps)      -118.3, -97,391      -59.2, -4,796
after the tree's repair, FF hold WNS, TNS (ps)       -60.9, -30,143       -15.6, -127
flow at global route, setup endpoints, WNS (ps)      2,380, -106.9        404, -59.8
cells after the global-route repair                  41,709               38,246
wire length, global route                            776,638 um           758,534 um
probe, failing endpoints, WNS, TNS (ps)              4,001, -137.9,       968, -77.7,
                                                     -141,834             -14,852
``link_wr_data`` ports to the slices                 2,048, -111.3        788, -50.5
``fabric_rsp_data`` ports to the slices              1,391, -58.3         12, -10.0
``link_wr_mac`` ports to the slices                  290, -39.6           0
``link_wr_valid``, ``link_wr_last``                  -137.9, -124.0       -77.7, -63.0
``fabric_req_ready``, ``link_rsp_ready``             -92.6, -80.0         -31.9, -19.8
``fabric_rsp_valid``, ``link_req_valid``             -79.3, -73.3         -18.3, -16.6
lockup latches to the next slice's ``scan_in``       112, -127.3          96, -65.7
``scan_in`` ports to the slices                      16, -61.2            0
slice 7's error stage to the error log               14, -31.8            9, -36.9
hold at SS in the probe                              3, -2.0              0
pins over the 320 ps slew limit, probe               1, 331.1 ps          30, 359.7 ps
==================================================== ==================== ====================

The flow's global route has no overflow (8.83% usage).

What is left
------------

The port paths into the slices still lose about 75 ps at SS, because the
H-tree and the slices' own trees are still about 756 ps of latency. What
fails now is the set of ports whose first register inside the slice lies
behind logic or a memory: ``link_wr_data`` into the write buffer SRAMs, and
the valid, last and ready inputs. These need a shorter path inside the slice,
such as a register at the input, or slice budgets that keep the top's loss
in reserve. The lockup latch paths are timed at the guard period only in the
flow's mode, and sign-off times them at 10 ns in shift mode.

The probe reads 30 pins over the slew limit, against 1 in the fourth trial,
and the flow's repair left 3 (384.6 ps at worst). They were not analysed.

Not run
-------

Detailed routing, sign-off, the clock-pin slew of the lockup latches after
routing, and a build on the slice of the present RTL, whose outline is
larger.
