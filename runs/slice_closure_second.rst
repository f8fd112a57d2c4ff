Slice closure, second pass
==========================

The routed slice of the first closure pass (``runs/slice_closure_first.rst``,
commit 5d2c8bf) missed setup at SS by 62.2 ps on 386 endpoints and output
setup by 51.2 ps on 122, needed 7,880 hold buffers after the tree, and sat at
56% utilization against 54%. This pass makes three flow changes, judged in
trial A on the unchanged RTL, and then adds RTL changes in trial B. Both
trials are judged at global route.

Causes and changes
------------------

Hold buffers. Read on the routed trial at SS, the clock arrival at the
registers spread from 325.7 to 416.6 ps, and the scan stitch by location
joined flops on different leaf nets in 14,021 of 20,068 hops. The first
pass found that nearly every scan hop falls inside a 20 ps hold margin, so
most of the 7,005 hold endpoints after its tree are taken to be such hops
(their split was not counted). After the tree,
``flow/guard_slice/scan_reorder.tcl`` now reorders each chain so that the
flops of one leaf net follow each other. The chains keep their flops, ends
and lengths, the synchronizer first stages stay at the front, and the
buffers that the old hops leave without loads are removed. On the tree
database of the first pass it put 16,483 hops on one clock net, and
repeated on its own result it changes nothing.

Outline. The core was sized for 16,100 um2 of cells, and the routed slices
held about 17,000 um2, so the slice sat at 56%. ``flow/guard_slice/floorplan.py``
now sizes it for 17,000 um2: the die is 145.368 x 288.630 um (41,958 um2),
inside the specification's 42,000 um2.

Output registers. ``flow/guard_slice/place_outputs.tcl`` holds every link and
fabric output that leaves a flop (and its inverter) in the rows along the
port's edge during global placement, and ``post_global_place.tcl`` frees them
for legalization. On this RTL it holds 320 flops, all of them fabric outputs,
because every ``link_rsp_*`` output leaves the response merge's AND-OR mux
and ``link_req_ready`` and ``link_wr_ready`` come from flops that also feed
logic. Trial A ran with the link outputs only, so it held nothing:

.. code-block:: text

   place_outputs: 0 cells held at the south edge
   place_outputs: 275 link outputs driven by logic, not held: {link_rsp_data[0]} ...
   place_outputs: 2 link outputs on registers that also feed logic, not held: link_req_ready link_wr_ready

Trial A
-------

Trial A ran at commit 0f66289 (the RTL of 5d2c8bf) with ``make place-slice``
on eight threads and the flow's tree and global route on eight. Figures are
the flow's own at SS, on placement estimates after the tree and on the
global routes after it.

========================================== ======================== ========================
Stage                                      First pass, trial 2      Trial A
========================================== ======================== ========================
placement, utilization                     52%                      50%
tree, register clock arrival (SS)          346.8 to 409.3 ps        353.0 to 410.5 ps
scan hops on one clock net                 6,047 of 20,068          16,542 of 20,068
hold endpoints after the tree              7,005                    3,183
hold buffers after the tree                7,880                    3,851
tree and repair, setup WNS, TNS            -33.3, -44 ps            -29.8, -52.7 ps
global route, setup WNS, TNS               -52.8, -265 ps           -38.5, -81.1 ps
global route, hold WNS, TNS                -20.9 ps                 -19.5, -38.0 ps
global route usage, overflow               40.80%, 0                39.87%, 0
cells after global route                   110,267                  106,270
utilization after global route             56%                      53%
========================================== ======================== ========================

.. code-block:: text

   scan_reorder: 20068 hops, 5852 on one clock net before and 16542 after, 10 buffers removed
   [INFO RSZ-0032] Inserted 3851 hold buffers.
   post_global_route: after repair: 0 pins over the slew limit, worst 274.9 ps, 106270 cells

The hold buffers fall by half and the utilization meets 54% at global route.
Which endpoints the remaining 3,183 are was not counted. The link inputs
that reach the write buffer SRAMs without a register (512 ``wd_in`` pins on
``u_wbuf0`` and ``u_wbuf1``, 64 on ``u_macs``) need about 50 ps of hold each
and are the likely bulk.
The worst setup endpoint after global route is again
``u_error_queue.count[2]_reg``, as in trial 2.

The placement report of trial A showed 335 failing endpoints in
``u_fabric_egress``, all from ``guard_rst_n`` through the test-mode reset
bypass (worst -12.3 ps). That path exists only in the flow's mode, where
``test_mode`` was free. The flow mode now holds ``test_mode`` at 0
(``runs/scan_exceptions_first.rst``). The same report showed
``fabric_wr_data[44]`` at -18.5 ps, with 123 ps on one wire from its register
to the north edge, which is why the fabric outputs are now held as well.

Trial A was not routed.

Trial B
-------

Trial B added two RTL changes, built on a branch and not merged: the line
tracker's release picks held one-hot in registers a cycle ahead with the
egress queue's first free slot held one-hot (``runs/rtl_change_release_picks.rst``
on that branch), and one-hot copies of the write buffer's picks in place of
``notice_pick`` (from an attempt on the link outputs, whose output registers
were left out). Both were taken for their shorter logic in synthesis without
wires: the tracker to egress queue path from 518.1 to 398.1 ps, while the
write buffer's ``line_address`` paths did not improve. The testbench passed
12 of 12 runs on the pair. The trial also had the flow mode's ``test_mode``
held at 0 and the fabric outputs held at the north edge.

========================================== ======================== ========================
Stage                                      Trial A                  Trial B
========================================== ======================== ========================
placement repair, final WNS                -18.5 ps, 323 endpoints  +0.005 ps, 0 endpoints
tree and repair, setup WNS, TNS            -29.8, -52.7 ps          -34.7, -89.1 ps
hold buffers after the tree                3,851                    3,900
global route, before its repair            -82.4 ps, 804 endpoints  -339.4 ps, 2,638 endpoints
global route wire length, usage            1,178,371 um, 39.87%     1,315,809 um, 44.73%
========================================== ======================== ========================

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -339.436 |   -38289.5 |  -159935.1 |   2638 | u_write_buffer.line_address\[22\]_reg/D

On the global routes the worst path starts in the write buffer and ends at
``line_address``, 257 ps worse than trial A, with 12% more wire. The one-hot
copies add about 250 flops whose selects fan out across the 64 slots, and
the wire they bring costs more than the logic they save. The trial was
stopped during the global route's repair, and the write buffer change is
dropped. Trial C builds the tracker change alone.

Trial C
-------

Trial C built the line tracker change of trial B alone (the release picks
and the egress queue's first free slot held one-hot, the opcode decoded
before S4), on the flow of trial B and without the link output stage, which
was merged later. The change is on a branch and is not merged.

========================================== ======================== ========================
Stage                                      Trial A                  Trial C
========================================== ======================== ========================
placement repair, final WNS                -18.5 ps, 323 endpoints  +0.079 ps, 0 endpoints
tree and repair, setup WNS, TNS            -29.8, -52.7 ps          -41.3, -57.8 ps
hold buffers after the tree                3,851                    3,585
global route, before its repair            -82.4 ps, 804 endpoints  -68.6 ps, 1,074 endpoints
global route, after the flow's repair      -38.5 ps, 4 endpoints    -51.1 ps, 41 endpoints
global route, after the slew repair        -38.5, -81.1 ps          -51.1, -448.7 ps
global route wire length, usage            1,178,371 um, 39.87%     1,170,334 um, 39.55%
========================================== ======================== ========================

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -68.589 |    -2984.3 |   -21743.8 |   1074 | u_response_merge.g_local\[7\].stored\[8\]_reg/D
       final |      28 |     579 |       61 |      8 |    58 |    +0.0% |  -51.077 |     -982.8 |     -264.8 |     41 | u_error_queue.count\[2\]_reg/D
   post_global_route: after repair: 120 pins over the slew limit, worst 1929.5 ps, 105877 cells

No failing path starts at the tracker or ends in the egress queue any more,
but the slice as a whole is not better than trial A after repair, and its
worst endpoint is again ``u_error_queue.count[2]_reg``. The slew repair on
the global routes left 120 pins over the limit, worst 1,929.5 ps, where
trial A left none. Which net that is, and whether the change or the run
caused it, was not found before the session's end. The tracker change is not
merged, and the error queue's count path, which leads both trials, is the
next target.
