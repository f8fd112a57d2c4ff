Post-route timing ECO of the slice, second run
==============================================

The slice's ECO stage (``make eco-slice``, ``flow/guard_slice/eco.tcl``)
repairs hold and setup on the routed slice and is meant to route again only
the nets that the repair changed. In its last run (Post-route timing ECO of
the slice, first run) the router started to route the whole slice, grew to
37 GB and was killed. This run finds where the routing was lost, changes the
stage so that the router starts from the wires that it wrote, and takes the
repaired slice to the detailed route. The route itself did not finish,
because the router passed 14 GB in its first pass and was stopped, so no
routed result and no extracted figures after the ECO exist yet.

Test database
-------------

The run used the routed closure trial of commit 5d2c8bf (Slice closure,
first pass), which has 0 routing violations. Its results up to
``5_2_route.odb``, ``route.guide``, logs and reports were copied into a work
area of its own, and the stage of this branch ran on it:

.. code-block:: text

   make eco-slice SLICE_WORK=<work area> ECO_CORES=4 ECO_SCRIPT=<wrapper>

The flow settings that the ECO reads (corners, constraints, margins,
``TNS_END_PERCENT``, the router's settings) are those of commit 5d2c8bf.
A first version of the changed stage, which still extracted in the ECO's
session, was run up to the route for the counts below. Two attempts then
ran to the router, and a third session stopped just before it. The
wrapper lived outside the repository. It sourced ``eco.tcl`` and held
``detailed_route`` back until 20 GB of memory were free and no other router
ran, and a monitor stopped the session once its resident memory passed
14 GB. Repair, extraction and the router ran on four threads.

Where the wires were lost
-------------------------

The stage now prints the signal nets that have wires and guides, and the
total length of their wires, after each step. The length is the sum of
``report_wire_length -detailed_route`` over all nets. These are the lines of
the second attempt below, with the line after extraction from a first
version that still extracted in the same session:

.. code-block:: text

   eco: after loading, 107201 nets with wires (953411 um), 107201 with guides
   eco: after extraction, 107201 nets with wires (952062 um), 107201 with guides
   eco: after reading the parasitics, 107201 nets with wires (953411 um), 107201 with guides
   eco: after hold repair, 106826 nets with wires (951948 um), 107576 with guides
   eco: after setup repair, 106294 nets with wires (931481 um), 107597 with guides
   eco: after legalization, 106294 nets with wires (931481 um), 107597 with guides
   eco: wires removed from 0 changed nets (0 clock nets), 903 changed nets had none
   eco: after wire removal, 106294 nets with wires (931481 um), 107597 with guides
   eco: 1303 nets to route (0 clock nets, 400 with unchanged pins), 0 of them without guides

Extraction is where every net's routing changed. The first stage extracted
the slice in the ECO's own session before repair. ``extract_parasitics``
orders the wires of every net (``orderWires``) and writes them back into
the database, and that rewrite does not keep the router's encoding or its
length. A separate session on the same database counted the wire entries
and lengths before and after one extraction:

========================================= =============== ===============
Figure                                    Before          After
========================================= =============== ===============
signal nets with wires                    107,201         107,201
wire entries, all nets                    12,345,960      5,584,956
nets whose wire length changed                            71,936
wire length lost                                          1,349 um
net ``_000000_``                          27.571 um       27.546 um
========================================= =============== ===============

The rewrite changes the geometry, not only its encoding. The router's own
checker (``drt::check_drc``) was run on one window of 20 x 20 um (70 to
90 um in x, 120 to 140 um in y), each time in a fresh session, on the routed
database and on a copy written right after one extraction:

========================== ============= ===================
Markers in the window      Routed        After extraction
========================== ============= ===================
all                        22            37,748
shorts                     0             10,000 or more
on M2, M3, M4, M5, M6      13, 9, 0,     12,682, 18,359,
                           0, 0          4,238, 2,435, 34
========================== ============= ===================

The report stops counting a type at 10,000 (shorts, min area and rect only
each reached it). The 22 markers of the routed database lie at seven places,
four of them on the window's edge, and the route itself ended with 0
violations. The window is about 1% of the die. If it is typical, the whole
extracted slice holds some millions of markers, in line with the first run's
2,583,114 violations at 60% of the first pass. Every net still had a wire
after extraction, so the stage's count of nets without wires could not show
it, and every net reached the router with wires that the router had not
written. The ORFS scripts write the database before they extract
(``final_report.tcl``), and so does ``flow/common/rename_objects.tcl``. The
first run's other evidence, the region query sizes, does not show lost
wires. ``DRT-0033`` counts only fixed shapes (pins, obstructions and the
grid). The route that made this test database printed 193,398 shapes on M2
before it had routed anything.

The repair's own incremental global route, the first run's suspect, removes
the wires of the nets that it changes or tries. Here that was 907 nets, 375
in hold repair and 532 in setup repair. 400 of them have the same pins,
footprints and places after repair as before, and are routed again from
the new guides with the 903 changed nets. Their loss is small, but it means
that the stage cannot promise that every net with unchanged pins keeps its
wires. Nothing after repair removed wires. Legalization and the stage's own
removal left the count unchanged.

The stage counts 396 added cells, while the repair's summaries name 278 hold
buffers and 21 setup buffers. The rest are not broken down there.

Changes to the stage
--------------------

* ``flow/guard_slice/eco_extract.tcl`` extracts ``5_2_route_pre_eco.odb``
  in a session of its own and writes ``5_2_eco_before.spef``. ``make
  eco-slice`` runs it before the ECO. ``eco.tcl`` reads that SPEF for both
  corners and stops with ``FLW-0955`` when it is missing or older than the
  database. Run with the SPEF moved away, the stage stopped there as
  intended. The extraction after the route stays in the ECO's session, but
  only after ``5_2_route.odb`` is written.
* ``eco.tcl`` prints the wire and guide counts after each step, and counts
  the nets with unchanged pins among the nets to route.
* ``eco.tcl`` takes the guides off every net that keeps its wires before the
  route and gives them back after it, before any database is written, and
  at once for a net whose wires are removed after ``DRT-1231``. In a test
  session on the routed database, storing its 1,131,137 guides took about
  15 s and restoring them about 8 s, and net ``_000000_`` got exactly its
  17 guides back.

The before figures did not change with the extraction moved out. They are
the same in both sessions to 0.1 ps.

Detailed route
--------------

Both attempts reached the router with the same repair (the repair made
the same changes in all four sessions). Each time the router's pin access
took about 16 minutes on four threads, as in a full route, because it runs
over every instance. The first pass then started at 7.7 GB and passed
14 GB within about two minutes, before its first progress line, and the
session was stopped.

============================== ======================== ========================
Figure                         Attempt 1 (all guides)   Attempt 2 (guides held)
============================== ======================== ========================
guides read by the router      1,159,571                18,829
track assignment, first pass   503,918 vertical,        8,741 vertical,
                               373,306 horizontal       6,218 horizontal
pin access                     16 min 2 s, 6.0 GB       15 min 46 s, 7.3 GB
memory at the first pass       7.7 GB                   7.7 GB
stopped at                     14.91 GB                 14.92 GB
============================== ======================== ========================

The database that reaches the router is clean. A third session stopped
the stage just before ``detailed_route`` and wrote its database, and the
checker found the same 22 markers in the window above as on the routed
slice.

With every guide in place, track assignment laid as many wires as in the
route that made this database (502,978 vertical and 372,761 horizontal),
although only 1,303 nets lacked wires. With the guides of routed nets held
back it laid 15,000. The held guides stay in the session, which explains the
higher memory during pin access in the second attempt. The router's memory
in its first pass did not follow the change. For comparison, the route that
made this database (eight threads) held 4.5 GB at the start of its first
pass and 11.3 GB at 10% after 1 min 29 s, and peaked at 38.8 GB after 1 h 20
min in the router. What grows in the first pass of the ECO route was not
measured. The router's source (``FlexDR::optimizationFlow``) creates a
worker for every clip of the die in the first pass, not only where nets lack
wires, and keeps each batch of workers until the batch ends. In an ECO each
worker also loads the existing wires of its clip, so the first pass does not
shrink with the number of changed nets. Its memory grew at about the same
rate as in the full route, on half the threads.

Timing
------

The figures before repair are the stage's own, from
``5_2_eco_before.spef`` at both corners. The figures after repair are the
repair's own estimates, in which every changed net is taken from its global
route. Without a finished route there is no extraction after the ECO.

========================== ========================= =========================
Figure                     Before (extracted)        After repair (estimated)
========================== ========================= =========================
setup WNS, SS              -62.2 ps                  -48.6 ps
setup TNS, SS              -5,174.9 ps               -74.5 ps
failing setup endpoints    481 (SS)                  4 (repair's count)
worst hold slack           -16.6 ps (FF)             +10.0 ps after hold repair
failing hold endpoints     3 (FF), 0 (SS)            0 after hold repair
setup WNS, FF              +98.4 ps                  not reported
worst hold slack, SS       +1.4 ps                   not reported
hold buffers                                         278
setup buffers                                        21 (1 to split loads)
resizes (repair's count)                             233, 175 of them VT swaps
cells with a new footprint                           53
cells with another VT                                152
pin swaps                                            7
========================== ========================= =========================

The worst setup endpoint before repair was
``u_write_buffer.line_address[20]_reg/D`` (-62.2 ps), and after repair
``u_error_queue.count[2]_reg/D`` (-48.6 ps, estimated). The worst hold
endpoint was ``u_write_buffer.u_wbuf0.u_ram/wd_in[84]`` (-16.6 ps at FF).
Setup repair reached the worst 10% of the failing endpoints, as
``TNS_END_PERCENT`` asks. Hold was not measured again after setup repair.

Run time
--------

Extraction in its own session took 1.5 minutes. Loading, reading the
parasitics, repair, legalization and holding the guides took 6 minutes.
Each route attempt was stopped about 18 minutes after it started, so the
route's wall time is not known. Its peak was the 14.9 GB at which it was
stopped.

What was not run
----------------

* The ECO's detailed route to its end, and with it the check for zero
  routing and antenna violations and every net routed, the extraction after
  repair and its before-and-after comparison. The stage's failure paths
  after the route (``FLW-0953``, ``FLW-0954``), the ``DRT-1231`` retry and
  the restoring of held guides inside the stage were not reached.
* ORFS ``finish``, the renaming and a sign-off timing run on a repaired
  slice.
* A run of the old stage's route on this database, and a check of the
  whole extracted slice. The markers were counted in one window only.

The next step is to keep the untouched nets out of the router's workers
altogether. One way is to route in a scratch session in which every held net
is a special net with its shapes as special wires, and to splice the new
wiring of the changed nets back into the database. The other is to give the
stage's route a larger memory limit and measure its peak.
