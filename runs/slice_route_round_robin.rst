Slice layout with the round-robin picks and RTL changes 24 and 25
=================================================================

The slice was laid out once more from synthesis with RTL changes 21 to 25
and the round-robin picks of the write buffer and the tracker (record: RTL
changes 24 and 25 and the round-robin picks). Every stage ran with the
repository's own targets on eight threads, and the figures below come from
the logs and probes of that build. Figures of the global route are
one-corner probes at SS with the committed constraints read again and
parasitics estimated from the global routes.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 101,189 cells (100,328 at 97aad1a). Global placement first
stopped on the scan enable's input inverter, which synthesis now shared with
functional logic and which the flow held for the scan stitch (RSZ-3006);
``flow/guard_slice/place_ports.tcl`` frees that driver before global
placement at commit cf12e0c, as the top's flow does. Placement's repair then
read +0.8 ps at 51% utilization. The repair after the clock tree read
-141.6 ps, from ``link_rsp_ready`` to the 32 gate copies of the link output
register (``u_response_output.u_gate``).

Global route
------------

============================== ===================== =====================
Figure                         first route           link_rsp_ready rebuffered
============================== ===================== =====================
flow commit                    cf12e0c               d56e6da
probe setup, SS                -51.7 ps, 44 ends     -75.8 ps, 35 ends
probe TNS, SS                  -1,489.2 ps           -2,230.0 ps
probe hold, both corners       -1.7 ps               -1.7 ps
overflow after repair          0                     0
utilization                    55%                   55%
============================== ===================== =====================

Both routes are led by ``link_rsp_ready`` into the output gate's enable
logic. The placement repair had chained the port's net through buffers
250 um north to the response merge's ready flops and back to the enable
beside the pin. Commit d56e6da takes the buffers off that tree at global
route (``REBUFFER_PORTS``) and lets ``repair_design`` buffer it again from
where its loads stand; the repair built a detour of 400 um through four
buffers instead, and the path lost 24 ps. That build is the one routed in
detail below.

A probe on the rebuffered global route then fed the loads that stand within
40 um of the pin from the port net itself and removed the buffers left
without loads (``flow/guard_slice/port_loads.tcl``). The path gained 206 ps,
and the worst endpoint became ``u_config_sink.key_clear_reg`` from the
request check's first stage (-30.8 ps, an ``XOR2`` of 194 ps, its capture
clock 89 ps early). The ECO stage of the routed slice makes that edit
(``ECO_PORT_LOADS = link_rsp_ready 40``, commit 4426016).

Detailed route
--------------

``make route-slice FLOW_CORES=8 ECO_CORES=8`` routed the rebuffered global
route in 1 h 6 min to zero violations (34,450 after the first pass, which
took 15.5 minutes), with a peak of 41.4 GB. The stage's extraction of the
routed database read, before any repair:

.. code-block:: text

   eco: before slow setup worst -108.1 ps, total -4333.4 ps, 148 failing endpoints
   eco: before slow hold worst 6.1 ps, total 0.0 ps, 0 failing endpoints
   eco: before fast setup worst 26.1 ps, total 0.0 ps, 0 failing endpoints
   eco: before fast hold worst -8.7 ps, total -36.5 ps, 14 failing endpoints

The worst path is the port's detour: ``link_rsp_ready`` through four
``BUFx16f`` (36, 74, 32 and 108 ps) into an ``OR3`` and the enable of
``u_response_output.u_gate.u_icg_copy31`` (-108.1 ps after extraction,
-96.3 ps once the setup repair had run).

ECO stage
---------

The first ECO run made the port-load edit in an incremental global route of
its own, before the timing repairs. The repairs' new nets were then left
without guides, and the stage stopped at its own guide check (FLW-0951,
87 nets). The edit now runs inside the incremental route of the slew repair.

The second run stopped in that slew repair: the resizer builds each net's
buffer tree from its global route, and for the scan net ``_017019_``
(``u_mac_engine.g_lane[0].mac[16]_reg/QN`` to two loads) the route reached
one load of two (RSZ-0074). Probes on the same database showed that the
error comes without the port-load edit too, with the edit's buffer removal
put off, and after the net was routed globally again in a window of its own.
With the net held from the repair (``set_dont_touch``) the repair inserted
4 buffers in 5 nets and every changed net kept its guides. The stage now
holds each net that the resizer reports so, names it in the log and runs the
repair again, at most ten times (commit 0abd440).

The third run got through the repairs and the guide check, with 475 cells
added, 7 resized, 17 swapped to another threshold voltage and 2 removed,
and 992 nets to route. Eight minutes into the router's second pass it
stopped with DRT-1231 (a pin without access point) on
``u_retry_list.g_entry[5].stored_line[3]_reg/D``, a register that kept its
place and its wires beside the new cells. The stage's retry, which removes
the wires of such a pin's net and routes again, did not find the pin,
because it took the escapes off the name that the router prints.

The fourth run (commit ce4500b) found the pin by its escaped name and also
removed, before the route, the wires of the 799 nets of the 307 cells that
abut a new or resized cell in its row. The router stopped again on the same
pin; the retry removed that net's wires and routed again from the start,
and the next two attempts stopped on
``u_retry_list.g_entry[7].stored_line[11]_reg/SI`` and on
``u_retry_list.g_entry[39].stored_tag[7]_reg/SE``, each a kept register
near the new cells. The stage gave up after its third attempt, 1 h 50 min
after it began, with a peak of 44.8 GB.

The router recomputes the access points of a kept cell whose neighbours
changed, while the cell's kept wires still end on the old ones. The fifth
run therefore removes the wires of every signal net of every kept cell
within 2.5 um of a new or resized cell (``ECO_NEIGHBOUR_UM``) before the
route, clock nets left out, and a retry clears the nets of the cells
within the same reach of the failing pin (commit 3995891):

.. code-block:: text

   eco: wires removed from 37350 nets of 27944 cells within 2.5 um of 482 new or resized cells
   eco: after neighbour wire removal, 72871 nets with wires (474622 um), 111213 with guides
   eco: 38342 nets to route (0 clock nets, 37405 with unchanged pins), 0 of them without guides

The router cleared 40,752 violations after its first pass to 3,284 after
its second, and stopped in its third (about 50 minutes in) with DRT-1231 on
``u_retry_list.g_entry[39].stored_tag[7]_reg/SE`` again, a pin that the
clearing had not reached. The retry removed the wires of 134 nets of the 135
cells around it and routed again from the start. That attempt was stopped in
its first pass, 1 h 22 min after the run began, so that the slice could be
finished and checked; it had not failed.

The ECO stage therefore has no result on this slice. Its five runs found
and mended two faults of the stage (the port-load edit's window and the
escaped pin name) and a limit of the resizer (RSZ-0074), and they leave one
open: the router's pin access of kept cells beside new ones. Each failed
attempt costs a detailed route from the start (25 to 50 minutes at about
44 GB), and the stage allows three.

Finished without the ECO
------------------------

The routed database without the ECO (``5_2_route.odb`` of the detailed
route above) was filled, reported and written to GDS with the flow's own
steps (``do-5_3_fillcell do-5_route do-finish``,
``flow/common/rename_objects.tcl`` and ``do-gds``, as ``make finish-slice``
runs them), on eight threads. ``do-finish`` alone writes no GDS, so the GDS
was merged afterwards and the first ``lvs`` below ran before it existed.

The flow's final report, with the parasitics read for each corner:

.. code-block:: text

   worst slack max -125.2
   tns max -4945.4
   worst slack min -8.7
   tns min -13.5
   u_response_output.u_gate.u_icg_copy31/ENA   -125.18 (VIOLATED)
   Design area 22435 um^2 55% utilization.
   Worstcase IR drop: 5.42e-03 V, 0.86 %

Sign-off, part of a run
-----------------------

``signoff run signoff/guard_slice.toml --only
size,placement,parasitics,slack,electrical,corners -j 8`` on the finished
database, from the checkout at 3995891, took 6 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed (92051 of the 192000 cells planned)
   PASS  placement    4 of 4 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _103599_/A 0.3382 ns (at most 0.32)
         fail slew/shift/SS: 3 pins over; the same pins
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        30 of 36 items passed
         fail setup/func/SS: -0.11736 ns, link_rsp_ready to
              u_response_output.u_gate.u_icg_copy31/ENA; 149 of 45093 endpoints miss
         fail setup/func/TT: -0.027753 ns, the same path; 32 endpoints miss
         fail hold/func/FF: -0.008719 ns, u_line_tracker.slot_mask[10][2]_reg/QN to
              u_response_output.link_rsp_data[20]_reg/SI; 2 endpoints miss
         (hold/func/TT -0.06 ps on 1, and the same hold misses in shift mode)
   PASS  corners      11 of 11 items passed
   figures: synth_cells=1.0118e+05 cell_area_um2=17313 setup_slack_ns=-0.11736 hold_slack_ns=-0.008719

A second part run, ``--only structure,crossings,lvs,grid,equiv,clocks,sdc,
constrained,exceptions,macros,power -j 8``, and ``--only lvs`` once the GDS
was written:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed (scan_en = 0, test_mode = 0)
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed (metal and vias traced to the cells' pins)

Its clocks, sdc, constrained, exceptions and power checks had not ended
after 24 minutes, behind the gate-level activity run that power needs, and
the run was stopped; they have no result on this slice.

The worst setup paths are the ``link_rsp_ready`` detour that the ECO's
port-load edit removes; the hold misses and slew pins are of the kind that
the ECO's hold and slew repairs mend. The other checks of a whole run
(function, rtl, drc, ir, routing, clocks, constraints, gate-level
simulation, power, goals and record) have no result on this slice. The function checks passed in CI's
recipe at the same commit (bench 13 of 13, coverage 99.8% and 99.2%,
mutants 27 of 30 and 18 of 20). The slice's timing views were not written
again, so ``build/views`` still holds those of the 97aad1a slice.

The picture shows the finished database:

.. image:: ../doc/images/guard_slice_round_robin.png

Not run
-------

* The whole sign-off run of the slice, and its ``--record``.
* The ECO stage to its end on this slice.
* The top's detailed route, views of the present slice, and the top's
  sign-off.

Top to global route
-------------------

The top's own RTL is the same as at 97aad1a, since RTL changes 24 and 25 and
the picks lie inside the slice. Its synthesis and placement on the timing
views of the routed 97aad1a slice had been kept (27,855 cells, +8.05 ps at
SS after placement). With the flow of commit 3995891, ``make cts-top`` built
its tree on those views in one session: the eight slice clock pins within
3.0 ps of each other at SS and 2.6 ps at FF, and the repair after the tree,
with 5,464 hold buffers, read setup 0.0 ps at SS and hold +29.0 ps at SS and
+8.5 ps at FF. The global route (``do-5_1_grt``, eight threads, 9 min 36 s,
5.4 GB) ended with no overflow after its repairs. A one-corner probe at SS on
its global routes, with the top's constraints read again, reads:

.. code-block:: text

   worst slack max -11.2
   tns max -14.6
   worst slack min -7.1
   tns min -8.2
   u_error_log.record_data[21]_reg/D                 -11.25 (VIOLATED)
   u_error_log.record_data[55]_reg/D                  -2.94 (VIOLATED)
   u_config_broadcast.g_slice[7].data[24]_reg/D       -0.46 (VIOLATED)
   u_error_log.g_entry[25].value[60]_reg/SI (hold)    -7.11 (VIOLATED)
   u_error_log.record_data[9]_reg/SI (hold)           -1.11 (VIOLATED)

The scan lockup latches read 0.0 ps where the latch borrows time. The top
was not routed in detail: the slice's detailed route and ECO stage take
about 44 GB of this machine's 47 GB, and the top's route about 12 GB more,
so the two could not run side by side, and the slice went first. It was not
built on the present slice's views either.
