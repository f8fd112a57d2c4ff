Slice layout with the write buffer feed fetch
=============================================

The twenty-third RTL change moves the write buffer's metadata read for the
engine feed to the cycle after ``feed_start`` (record: RTL change, write
buffer feed fetch). Two forms were built from synthesis to global route with
the flow of this branch, on eight and seven threads, and probed at SS with
the committed constraints read again and parasitics estimated from the
global routes, as in the record of the slice at global route with RTL
changes 19 to 22:

* commit 4bcbb02, the first form, where ``line_slot`` loads behind the feed's
  clock gate;
* commit 97aad1a, where ``line_slot`` loads on the free clock and the feed's
  gate is gone.

Global route
------------

============================== ================== ================== ==================
Figure                         e76babc            4bcbb02            97aad1a
============================== ================== ================== ==================
synthesis cells                99,245             99,392             100,328
placement repair, setup        +7.0 ps            -4.2 ps            +5.1 ps
utilization                    54.3%              54%                54%
overflow after repair          0                  0                  0
probe setup, SS                -44.9 ps, 277 ends -16.8 ps, 21 ends  -1.6 ps, 7 ends
probe TNS, SS                  -5,447.9 ps        -91.1 ps           -6.8 ps
probe hold, both corners       +1.0 ps            +9.4 ps            +9.5 ps
============================== ================== ================== ==================

At 4bcbb02 the ``feed_start`` paths are gone, and the worst endpoint is the
first request stage's clock gate, reached from ``link_req_valid`` through an
``AO21x2`` with an 85 ps slew (-16.8 ps). Behind it come ``poison_word``,
``out_tag`` and the merge's local entries, which the 64-way read reaches from
``line_slot`` and ``feed_fetch``. ``line_slot`` loaded under the feed's clock
gate, and its launch clock arrived 98 ps after the capturing flop's::

   u_write_buffer.line_slot[0]_reg/CLK      412.1
   u_write_buffer.line_slot[0]_reg/QN       495.4
   place17412/Y  BUFx10  50 loads           625.7
   place17410/Y  BUFx6f  70 loads           713.2
   ...  u_error_queue.poison_word[60]_reg/D 1181.8   slack -9.1
   capture clock at poison_word[60]          313.9 (+889)

Commit 97aad1a therefore loads ``line_slot`` on the free clock. Its probe
reads -1.6 ps on seven endpoints: the egress queue's count, the write
buffer's ``beat_ready`` and four key schedule registers of the MAC engine.
No write buffer read path is among the first twenty endpoints.

The 4bcbb02 slice was routed in detail as a hedge while the second form was
placed: eight passes to zero violations in 1 h 7 min on eight threads, with a
peak of 40.9 GB. Its ECO stage was stopped during extraction once the second
form's probe had been read, and no figure of the routed 4bcbb02 slice is
kept.

Detailed route and ECO of 97aad1a
---------------------------------

The 97aad1a slice went on from its global route with the repository's own
target on eight threads:

.. code-block:: text

   make route-slice FLOW_CORES=8 ECO_CORES=8

The router cleared the layout in eight passes, in 1 h 1 min with a peak of
40.5 GB (34,446 violations after the first pass). The ECO stage took
41.1 minutes, 34.1 of them in detailed route:

.. code-block:: text

   eco: 252 cells added, 14 resized, 43 swapped to another threshold voltage, 0 removed
   eco: detailed route took 34.1 minutes, 0 violations, 0 antenna nets
   eco: corner check   worst before   worst after   total before   total after   failing before   failing after (ps)
   eco: slow   setup         -44.7         -40.2        -5717.2       -3702.7              481             308
   eco: slow   hold           20.2          23.8            0.0           0.0                0               0
   eco: fast   setup         102.8         101.3            0.0           0.0                0               0
   eco: fast   hold           -2.4           4.6           -2.4           0.0                1               0

Routing therefore cost the read paths about 43 ps against the global-route
probe (-1.6 ps), as it cost the select paths of the a40f2ad slice about
38 ps. The probe's estimate is no guide to these paths.

The failing endpoints of the final database at SS, read in OpenROAD with
the final SPEF and grouped by start and end:

=========================================================================== ===== ========
Start and end                                                               Ends  Worst
=========================================================================== ===== ========
``u_mac_engine.pass[*][1]`` to the key schedule's ``held_key0``              33   -40.2 ps
``u_write_buffer.feed_fetch`` to the egress queue's entries                 180   -24.9 ps
``u_write_buffer.feed_fetch`` to ``line_address``                            25   -21.7 ps
``u_write_buffer.feed_fetch`` to the merge's local entries                   12   -15.4 ps
``u_write_buffer.feed_fetch`` to ``poison_word``                             13   -15.2 ps
``link_rsp_ready`` to the output register's gate copies                      32    -9.8 ps
``u_request_check.s4_same_next`` to the tracker's gate copies                11    -5.6 ps
others                                                                        2
=========================================================================== ===== ========

The worst family runs from the MAC engine's pass count through a compare and
an ``AO32`` chain into a select of 56 loads, then an ``OR2x6`` (164 ps on
its wire) and a ``BUFx3`` of 33 loads (108 ps slew) into the key schedule's
held key, with its launch clock 56 ps after the capture clock. It did not
fail at global route (-1.2 ps). No change for it has been made yet.

Every ``feed_fetch`` path has the same form. The flop drives a buffer of 14
loads, the select of each index bit (``NAND2``, ``OA21``) and then a buffer
tree of 9, 14 and 74 loads, 267 ps from the clock pin to the first cell of
the 64-way read. The read's six levels then take about 440 ps::

   u_write_buffer.feed_fetch_reg/QN    445.8
   _089011_/Y  OA21x2   6 loads        557.5
   place17802/Y  BUFx10  74 loads      712.9
   ...  64-way read, six levels       1065.4
   place14468/Y  BUFx3                1155.0

The next change therefore loads the read's index register with
``feed_pick`` under ``feed_start`` and reads from that register alone, so
that the index flops drive the tree with no select in front of it.

Sign-off
--------

``signoff run signoff/guard_slice.toml -j 6`` on the final database of
97aad1a:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed (91311 of the 192000 cells planned)
   PASS  structure    6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.0402 ns (at least 0), u_mac_engine.pass[0][1]_reg/QN to
         u_mac_engine.g_stage[0].g_inject.u_schedule.held_key0[4]_reg/D; 308 of 44...
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   FAIL  record       10 of 19 items passed
   SIGNOFF FAIL guard_slice (not signed off): 26 passed; failed: record; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run took 61 minutes on six jobs. ``record`` failed because
``runs/signoff.csv`` still held the figures of an earlier slice, and the run
was not repeated with ``--record``. ``lock`` was not applicable because the
run read a copy of the checkout in a folder without the specification's
lock beside it.

Hold passes at every corner and mode. The picture shows the final database:

.. image:: ../doc/images/guard_slice_97aad1a.png
