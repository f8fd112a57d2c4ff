Hand-off dry run on the routed a40f2ad slice
============================================

The top has no final database yet, so only the slice's side of the hand-off
was run. The inputs are the routed and ECO'd slice of commit a40f2ad
(``runs/slice_route_a40f2ad.rst``), its timing views written one corner to an
OpenROAD session, and the extraction of its sign-off run. That run's
``final.odb`` is byte for byte the build's ``6_final.odb``. Its three SPEF
files (``SS``, ``TT`` and ``FF``) are byte for byte the same, because
sign-off extracts once with one RC model and copies the result to every
corner. Every check wrote into ``build/`` of this worktree, and every job
ran on at most three threads.

===================== ============================================================
Input                 File
===================== ============================================================
database              ``6_final.odb``, ``6_final.def`` and ``6_final.v`` of the
                      a40f2ad slice build
views                 ``guard_slice_ss.lib``, ``guard_slice_tt.lib``,
                      ``guard_slice_ff.lib`` of that database
parasitics            ``SS.spef``, ``TT.spef``, ``FF.spef`` of its sign-off run
top, for the picture  ``5_1_grt.odb`` of a globally routed top, written to a
                      DEF with ``read_db`` and ``write_def``
===================== ============================================================

Layout picture
--------------

The two earlier pictures draw every shape (``gds_picture.py``) or every cell
(``layout_picture.py``), and the 148,382 fill, tap and decap cells of the
routed slice turn both into a hatch. ``flow/common/floorplan_picture.py``
reads the DEF up to its wiring, leaves those cells out by name, and shades
the logic cells' area in bins of about 4 um. It outlines each macro and names
it by its wrapper instance, and at the top it draws each slice with its name,
the keep-out (a placement blockage that also blocks routing) and the channels
between facing slices. The text is the bitmap font of KLayout's layout view,
and the PNG carries a text chunk that names its generator and its DEF.
``make picture-slice`` and ``make picture-top`` now run it.

.. code-block:: text

   floorplan_picture: 253397 components, 0 placement blockages in .../6_final.def
   floorplan_picture: 105010 logic cells in 37 x 72 bins of 4.01 um, 148382 fill, tap and decap cells left out, 5 macros, 0 partitions
   floorplan_picture: wrote doc/images/guard_slice_a40f2ad.png (377 x 480 px)

The slice's picture is committed as ``doc/images/guard_slice_a40f2ad.png``.
From south to north its macro column holds ``u_wbuf0``, ``u_wbuf1``,
``u_macs``, ``u_keys`` and ``u_attr``. The top mode was tried on the globally
routed top of the latest top build, with the slice abstract of the a40f2ad
views:

.. code-block:: text

   floorplan_picture: 36478 logic cells in 96 x 26 bins of 13.48 um, 9844 fill, tap and decap cells left out, 0 macros, 8 partitions
   floorplan_picture: channel 9.384 um wide at x 203.544 um
   floorplan_picture: keep-out 52.0 x 52.0 um at (0.0, 0.0)

All seven channels are 9.384 um wide. The keep-out drawn is the blocked
region of the floorplan, which includes its margin. Each picture took under
4 s. The top's picture was not committed.

Liberty views against the layout
--------------------------------

``make liberty-compare`` needed no change, because sign-off names its SPEF
files by corner as the script expects:

.. code-block:: text

   make liberty-compare SLICE_VIEWS=<views> LIBERTY_ODB=<build>/6_final.odb \
     LIBERTY_SPEF_DIR=<sign-off run>/parasitics LIBERTY_WORK=build/liberty/a40f2ad

It took 7 min 35 s for the three corners with a peak of 2.1 GB, and failed on
13 groups:

.. code-block:: text

   link inputs            setup              776     -0.0     -0.0  link_wr_data[166] rise          32.3
   link outputs           clock to output    554      5.5      5.9  link_rsp_data[153] rise         25.8    26.9  FAIL
   fabric outputs         clock to output    650     19.7     22.3  fabric_req_valid rise           28.1    45.7  FAIL
   liberty_compare: FAIL 13 faults in SS, TT, FF

Every input group reads 0.0 ps at every corner, for setup and hold. Every
output group reads late, as on the 1b2ff0b views
(``runs/liberty_compare_first.rst``). The largest difference of each output
group, view less layout, in ps:

====================== ============= ============= ============= ==================
Clock to output        SS            TT            FF            Arcs
====================== ============= ============= ============= ==================
link outputs           5.9           3.8           2.8           554
fabric outputs         22.3          14.5          10.2          650
``err_*`` outputs      22.3          14.5          10.2          130
``cfg_busy``           22.2          14.6          10.3          2
``scan_out``           21.6          14.1          10.0          32
====================== ============= ============= ============= ==================

The 8 fF groups miss by about the same figures as before (22.1 ps at SS on
1b2ff0b). The link outputs, on 2 fF, now miss the 5 ps bound at SS by 0.9 ps
(1.8 ps on 1b2ff0b), and their worst arc is now ``link_rsp_data[153]``
where it was ``link_req_ready``. The view's clock-to-output is still later
than the layout's earliest arrival, by up to 158.9 ps at SS (``err_data``)
and 101.5 ps at FF, and the
constraints' derates move the layout's figures by 25 to 38 ps at SS. Neither
cause was worked on here.

``make liberty-compare-check`` then failed on its own premise:

.. code-block:: text

   altered_arc: written view:  link outputs           clock to output    554      5.5      5.9  link_rsp_data[153] rise         25.8    26.9  FAIL
   altered_arc: FAIL the link outputs group fails on the written view, so it cannot show the fault

It altered a link output's clock-to-output arc, and that group already fails
on these views. It now moves the setup rise constraint of
``link_req_data[0]`` by +10 ps instead, since every input group has read
0.0 ps since the views keep the data inputs' driving cells. It passes in 2 s:

.. code-block:: text

   altered_arc: written view:  link inputs            setup              776     -0.0     -0.0  link_wr_data[166] rise          32.3
   altered_arc: altered view:  link inputs            setup              776      0.0     10.0  link_req_data[0] rise           32.3          FAIL
   altered_arc: PASS the comparison fails on the altered arc and names link_req_data[0]

Scan shift and capture
----------------------

The bench only shifted. It gave two edges with ``test_mode`` high and
``scan_en`` low before the first shift, which take the functional state and
the test mode clear, but no capture after a scan load. After a load the
scanned flops choose the key SRAM's address and read enable, and the SRAM
keeps every key through the clear, so that capture is the one the key read
gate must stop. The slice bench now loads all 64 key IDs and, after the
shift, runs 64 capture rounds, each reading one row. ``tests/scan/README.rst``
describes them.

The first try failed without reading a key:

.. code-block:: text

   scan_sim: capture (key run) read 0 of 64 rows with their keys, rows [0, 1, 2, 3, 4, 5, 6, 7] not

The pseudo-random shift had written over every row. With the reset
released, the scanned states of ``load_pending`` and the key load's state
can ask for a key SRAM write in any shift cycle, and in many they did. The
bench now holds ``guard_rst_n`` through every shift, which in
test mode reaches the logic from the port and stops every read and write of
the SRAM. It releases the reset only for the capture edges. It also finds the
control state whose read is followed by no write, and reports a write that
falls due at the second capture edge. The run on the final netlist passes:

.. code-block:: text

   scan_sim: key: scan_tb: 80602.212 ns control state 0100 reads the key SRAM, line key zero reads row 34
   scan_sim: every flop unloads the same with the key and its inverse
   scan_sim: capture read every one of the 64 key rows with its key in place
   scan_sim: capture unloads: 64 rounds of 2 capture edges, 0 key patterns, 0 flop values differ with the inverse key
   PASS scan_sim guard_slice

The 16 chains hold 20,965 flops, and ``test_entered_reg`` stays off them as
intended. No chain has a lockup latch.

========== ======== ============== ===================================
Chains     Flops    Polarity       Chain numbers
========== ======== ============== ===================================
11         1,310    non-inverting  0 to 2, 4, 5, 7, 8, 10, 11, 13, 14
5          1,311    inverting      3, 6, 9, 12, 15
========== ======== ============== ===================================

================================== ============ ============ ============ ==========
Run                                Build        Simulation   Total        Peak
================================== ============ ============ ============ ==========
shift only, bench as found         405 s        3 s          7 min 2 s    2.0 GB
first capture try (two jobs)       485 s        103 s        10 min 38 s  2.0 GB
shift and 64 capture rounds        351 s        83 s         8 min 7 s    2.0 GB
================================== ============ ============ ============ ==========

The build is verilation (about 150 s on one thread) and the C++ compile on
three jobs. Other flow runs shared the machine, so the times vary by a minute.

Fault checks
------------

``make scan-sim-faults`` now also asks that the missing key read gate show
in the capture rounds. It passed in 8 min 56 s:

.. code-block:: text

   scan_chains: chain 3 broken: tied to 0 after 656 elements
   scan-sim-faults: broken-hop caught
   plant_fault: 256 gates on u_mac_engine.u_keys.ram_data taken out
   scan_sim: LEAK 256 flops unload differently with the key and its inverse
   scan_sim: LEAK in capture, 17642 flop values in 64 rounds differ with the inverse key
   scan-sim-faults: no-key-gate caught

Without the gate, every round unloads 256 to 276 flops of ``u_mac_engine``
that differ between the key and its inverse, all 256 bits of
``staged_key_words`` among them. No 32-bit pattern of the key was found, because the
chains follow placement and scatter the bits, so the leak is caught by the
comparison of the two runs.

Not done
--------

* The shift unload after test mode entry samples ``scan_out`` first after one
  shift edge, so the flop nearest ``scan_out`` on each chain is never seen
  there, and each unloaded value is named after the flop one place down the
  chain. The flush check passes because it counts the same offset. The 16
  flops missed hold range bases, response data and fabric egress data, not
  key bits. The capture unloads sample before the first edge and see every
  flop. This was not changed, because the top's bench shares the sampling.
* The top's scan simulation was not run again. Its bench is unchanged, and
  ``run_scan.py`` gives it one more plusarg, which it ignores.
* The Liberty comparison still fails on every output group, and the early
  clock-to-output and the inside's OCV stand as before. No view was written
  again.
* The picture's top mode was tried on a globally routed top, not on a routed
  one.
* ``make handoff``, ``make handoff-check`` and ``make grid-listing`` need the
  top's final databases and were not run.
