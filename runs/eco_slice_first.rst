Post-route timing ECO of the slice, first run
=============================================

The routed slice of ``runs/route_slice_second.rst`` misses setup at SS and
hold at every corner. Repair at global route is skipped in the slice's flow,
so the ECO stage repairs the routed database itself and routes again only
what the repair changed. It runs between detailed routing and fill, and the
flow's own ``finish`` stage then writes fill, the final report and the GDS
from its result.

The stage
---------

``flow/guard_slice/eco.tcl`` runs as an ORFS run script on the work area's
``5_2_route_pre_eco.odb``, the router's own database, which ``make
eco-slice`` keeps under that name. It works in this order:

#. The committed constraints are read again with the clock tree marked as
   built, as ``flow/guard_slice/cts.tcl`` does, so that the port budgets
   count from the registers' mean clock arrival.
#. Parasitics are extracted with the kit's rules (``RCX_RULES``) and read for
   both corners. The figures before repair come from this extraction.
#. The clock nets and the cells that drive them are set ``dont_touch``.
#. Hold is repaired first, then setup, at both corners with the flow's
   margins (``HOLD_SLACK_MARGIN`` of 10 ps, no setup margin,
   ``TNS_END_PERCENT`` of 10). On a routed design ``repair_timing`` routes
   every net it changes incrementally and estimates it from that global route,
   while all other nets keep their extracted parasitics.
#. Every cell that kept its footprint is locked, and ``detailed_placement``
   legalizes only the new and resized cells, inside one
   ``global_route -start_incremental`` and ``-end_incremental`` pair.
   A swap to another threshold voltage keeps the footprint and does not move.
#. Each net whose pins changed, moved or changed footprint loses its wires.
   Every other net keeps its wires and the guides of the first global route.
#. ``detailed_route`` runs with the flow's settings and routes the nets that
   have no wires.
#. The stage fails unless the route ends with no violations, no antenna
   violations and every net routed. It then writes ``5_2_route.odb``,
   extracts again and prints the figures after repair beside those before.

Running it
----------

Run the stage on the slice's work area after ``make route-slice``:

.. code-block:: text

   make eco-slice                       # SLICE_WORK=... for another work area

The target runs the ECO on eight threads for the router (repair and
extraction are held to four), then ORFS ``finish`` and
``flow/common/rename_objects.tcl``, as ``route-slice`` does after its route.
Every run starts again from ``5_2_route_pre_eco.odb``. A ``5_2_route.odb``
that is newer than the ECO's log comes from a new route, and the target then
keeps it as the new starting point.

============================================ =====================================================
File (under the work area)                   Contents
============================================ =====================================================
``results/.../5_2_route_pre_eco.odb``        the router's database, which every ECO run reads
``results/.../5_2_route.odb``                the repaired and rerouted database, read by fill
``results/.../5_2_eco-failed.odb``           written instead when the route is not clean
``objects/.../5_2_eco_before.spef``          extraction before repair, from its own session
``logs/.../5_2_eco_extract.log``              that session's log
``objects/.../5_2_eco_after.spef``           extraction after the ECO route
``logs/.../5_2_eco.log``                     the stage's log, with the ``eco:`` lines
``reports/.../5_2_eco_drc.rpt``              the router's violations
``reports/.../congestion_eco.rpt``           congestion of the incremental global route
============================================ =====================================================

Special cases
-------------

The detailed router can stop with DRT-1231 (a pin without an access point)
on a net beside a moved cell that kept its old wires. The stage then removes
that net's wires and starts the route again, at most three times, and fails
after that.

Two workarounds are built in. ``repair_timing`` opens and closes its own
incremental global route on a routed design. With a second pair open around
it, nets were ripped up twice and the router's grid underflowed (GRT-0228),
so the explicit pair surrounds only the legalization. Setup repair runs with
``-skip_buffer_removal``, because removing a buffer merges two routed nets and
the incremental router lost one of them (GRT-0013).

A sink of the clock tree can still be resized, and its leaf net then loses its
wires and is routed again. The stage counts the clock nets it routes again in
its log.

First run
---------

The stage ran on a copy of the routed slice (``build/flow/slice_r3``, without
its fill and final results) in ``build/eco/slice``, with ``make eco-slice
SLICE_WORK=build/eco/slice``. The ECO script was sourced from a wrapper in
that folder which held the detailed route back until 35 GB of memory were
free and no other router ran, because the slice's first route peaked at
27 GB. That did not happen while other jobs ran beside it, and the run was
stopped at 09:42, 47 minutes into its wait, when another detailed route
started. The repair and legalization below are therefore complete, but the
slice was not routed again.

The extraction before repair gave these lines, with the flow's constraints
(``scan_en`` and ``test_mode`` free):

.. code-block:: text

   eco: before slow setup worst -123.5 ps, total -41477.4 ps, 1517 failing endpoints
   eco: before slow hold worst -31.8 ps, total -31.8 ps, 1 failing endpoints
   eco: before fast setup worst 54.9 ps, total 0.0 ps, 0 failing endpoints
   eco: before fast hold worst -48.1 ps, total -1965.4 ps, 150 failing endpoints
   fabric_wr_data[32] (output)           704.63  731.18  -26.55 (VIOLATED)

The worst setup endpoint (``u_write_buffer.g_meta[57].u_meta_gate.u_icg_copy2/ENA``)
and the worst hold endpoint (``u_request_check.s1_word[44]_reg/SI``) are those
of the flow's final report and of the slice's sign-off run in functional
mode. Sign-off counts fewer setup endpoints (1,441 at SS) and more hold
endpoints (188 at FF), and gives -39.5 ps at ``fabric_wr_data[32]``, because
its functional constraints hold ``scan_en`` and ``test_mode`` at zero.

The repair then ended with these lines:

.. code-block:: text

       final |       0 |    1071 |            0 |    +0.5% |  -0.058 |  -0.058 | u_write_buffer.u_wbuf1.u_ram/wd_in[168]
   [INFO RSZ-0032] Inserted 1071 hold buffers.
       final |       0 |     931 |       28 |     12 |    18 |    +0.0% | -114.775 |    -3895.1 |   -15367.4 |    730 | u_fabric_egress.g_queue\[0\].u_queue_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 931 instances: 124 up, 1 up match, 0 down, 806 VT
   eco: 1405 cells added, 96 resized, 693 swapped to another threshold voltage, 0 removed
   eco: wires removed from 0 changed nets (0 clock nets), 2993 changed nets had none
   eco: 4530 nets to route, 0 of them without guides

=============================== ================== ==================================
Figure                          Before (extracted) After repair (estimated, unrouted)
=============================== ================== ==================================
setup WNS, SS                   -123.5 ps          -114.8 ps
setup TNS, SS                   -41,477 ps         -15,367 ps
failing setup endpoints, SS     1,517              730
hold WNS, both corners          -48.1 ps (FF)      -0.06 ps, after hold repair
failing hold endpoints          150 (FF), 1 (SS)   1, after hold repair
routing violations              0                  not routed
added cells                                        1,405
resized cells (new footprint)                      96
threshold voltage swaps                            693
=============================== ================== ==================================

The figures after repair are the repair's own. Each net that it changed was
estimated from its incremental global route, every other net kept its
extracted parasitics, and hold was not measured again after setup repair.
They are not extracted figures and must be confirmed by the route. The
repair's summary names 1,071 hold buffers, 28 setup buffers and 12 clones, so
the remaining 294 added cells are not broken down there. Setup repair reached
only the worst 10% of the failing endpoints, as ``TNS_END_PERCENT`` asks. Its
worst endpoint is the clock-gate enable of the egress queue
(``u_fabric_egress.g_queue[0].u_queue_gate.u_icg/ENA``), which repair on the
routed slice does not close.

Repair and legalization removed the wires of every net they changed, and
those of 1,537 more whose pins kept their place and footprint, so the stage
found no stale wires of its own to remove and 4,530 nets were left for the
detailed router. This run did not count the clock nets among them (the stage
now does). Legalization moved the 1,501 new and resized cells by 24.1 um at
most, with no failures.

Faults found on the way
-----------------------

The stage was first run five times in a wrapper that stopped it at the
detailed route. Each fault below is fixed in the stage.

* The first version took a swap to another threshold voltage for a change of
  pins, and stopped on the clock leaf nets of the swapped registers.
* Without ``set_dont_use``, hold repair used ``HB4xp67`` delay cells, which
  the flow bars, for 1,157 of its buffers.
* With a ``global_route -start_incremental`` pair open around the repair,
  setup repair stopped with
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (147, 403) usage=65535 limit=3300``.
* Without the stored guides loaded as global routes, setup repair could
  not buffer (``RSZ-0074 Failed to build tree from global routes``).
* With buffer removal, setup repair stopped with ``GRT-0013 Net net21865 is
  not present in FastRouteCore structures``.

Run time and memory
-------------------

Loading, extraction, repair and legalization took 7 minutes on four threads,
with 4.9 GB peak (hold repair 83 s, setup repair 189 s). The detailed route's
time and memory are not known yet. The first route of this slice took 48
minutes and 27 GB on eight threads.

Frozen-RTL slice
----------------

``make eco-slice SLICE_WORK=build/eco/slice_r5`` then ran on a copy of the
slice that ``make signoff`` had routed from the frozen RTL (commit 45aab87,
0 routing violations). Extracted before the repair, the slice missed setup by
155.0 ps at SS (1,174 endpoints, -34.56 ns in all) and hold by 32.5 ps at FF
(76 endpoints). The repair inserted 609 hold buffers, then 20 buffers and 112
resized cells for setup, 940 cells added in all:

.. code-block:: text

   eco: before slow setup worst -155.0 ps, total -34562.6 ps, 1174 failing endpoints
   eco: before fast hold worst -32.5 ps, total -825.7 ps, 76 failing endpoints
       final |       0 |     112 |       20 |      0 |     3 |    +0.0% | -146.700 |     -493.5 |   -10221.3 |    276 | u_response_merge.g_fabric\[1\].u_fabric_gat...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 2343 nets to route (0 clock nets), 0 of them without guides
   eco: detailed route, attempt 1

The estimated setup after repair is -146.7 ps with 276 endpoints, so the
repair reaches the long tail but not the worst paths, which end at the enables
of the clock gates (here the response merge's fabric gates). Those need a
change in the design or its placement, not an ECO.

The detailed route was killed by the kernel for lack of memory about three
minutes after it started, at about 24 GB, while the top's detailed route and
the slice's sign-off run shared the machine.

A second run, with only the slice's sign-off run beside it, repeated the
repair and reached the detailed route. The router read 1,117,843 guides, and
its region query held 2.56 million M1 shapes but only 165,407 on M2 and 33,569
on M3, which is about what the pins and the grid give. So the database that
reached the router had lost its signal wires, and the router began to route
the whole slice from the guides:

.. code-block:: text

   eco: wires removed from 0 changed nets (0 clock nets), 1897 changed nets had none
       Completing 60% with 2583114 violations.

It grew to 37 GB and was killed by the kernel for lack of memory 9 minutes
in. The line above already shows the fault: 1,897 changed nets had no wires
before the stage removed any. Where the wires are lost (the repair's own
incremental global route is the first suspect) was not found in this run.
The second run (Post-route timing ECO of the slice, second run) traced it
to the extraction before repair, which rewrites the wires of every net. The
changed nets without wires are the repair's own and expected.

Not run
-------

The following were not run, so the stage's figures after the ECO, its route
and its GDS are still open:

* the ECO's detailed route, and with it the check for zero routing and
  antenna violations, the extraction after repair and the comparison table;
* ORFS ``finish`` and the renaming on the repaired database, and a sign-off
  timing run (``--only slack``) on its result;
* the DRT-1231 retry and the failure paths after the route, which were only
  run with stubbed tools outside OpenROAD.

The scan port buffers' nets of this database still carry their unrenamed
names, which the SPEF reader refuses (STA-1650 for 16 nets, 192 lines). Those
nets are timed without wire parasitics in both extractions of the stage.
