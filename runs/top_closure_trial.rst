Top closure trial
=================

The sign-off run of the routed 1b2ff0b top (``runs/signoff_fifth.rst``) fails
setup at SS on 2,415 of 12,774 endpoints, and almost every one starts or ends
at a slice pin. This record gives their causes, the one change taken into the
flow, and a trial of two more changes that were run to global route and not
taken.

Causes
------

A one-corner probe (``flow/guard_top/probe_tree.tcl``, described under
Method) on the routed 1b2ff0b top with its SPEF reads 2,419 failing setup
endpoints and -289.6 ps at SS, where sign-off reads 2,415 and -289.6 ps. It
groups them:

=============================================== ========== ============
Start to end (SS setup)                          Endpoints  Worst (ps)
=============================================== ========== ============
``link_wr_data`` ports to the slices             1,922      -79.5
``fabric_rsp_data`` ports to the slices          108        about -40
configuration banks to the slices' ``cfg_*``     107        -289.6
``u_slice7/err_*`` to ``u_error_log``            71         -265.3
``scan_in`` ports to ``u_slice0/scan_in``        16         -259.8
lockup latches to the next slice's ``scan_in``   about 110  about -90
``u_slice0/err_data`` to ``record_data``         15         -167.2
=============================================== ========== ============

Clock insertion. The guard clock enters on the west edge, and eleven
``BUFx12`` stages (450 ps at SS) carry it to the middle of the row before the
H-tree (about 290 ps) reaches the slice pins at 667 ps early and the top's
registers at about 1,137 ps late, behind the tap chains that match the slices'
own insertion. Port budgets count from the registers' mean arrival, and a
port path has no common clock path for reconvergence credit. A path from
``link_wr_data[1766]`` is therefore launched 1,136.6 ps after the edge and
captured at ``u_slice6/guard_clk`` at 666.9 ps, and the 5% derates on both
take about 85 ps from it.

Configuration banks. The east bank sits at x = 612 to 648 um, west of slice
4, and drives ``u_slice7/cfg_addr[0]`` 485 um away: 490 ps of wire and
buffers, then the view's 275 ps setup.

Error log. Its ``record_data`` registers sit at x = 424 to 524 um. The path
from ``u_slice7/err_data[5]`` takes 672.4 ps inside the slice (from its view),
377.8 ps of wire, 100.2 ps of buffers and 246.6 ps of the 8:1 record select.
Slice 0 and slice 7 are each at least 535 um from the log wherever it is
placed, so only a register stage on each channel beside its slice can close
these paths.

Scan ports and slew. The scan ports are on the west edge, and ``scan_in[4]``
reaches ``u_slice0/scan_in[4]`` through a ``BUFx2`` that drives 45 fF with a
660 ps slew. The worst slew misses of the top (1,687 ps at ``wire18056/A``,
518 pins) are buffer chains from cells in the channels between slices to
the ``scan_out`` ports on the west edge: ``_07587_`` in the channel between
slices 1 and 2 drives ``scan_out[12]`` through buffers at x = 356, 207 and
202 um. No horizontal layer crosses a slice (M7 is vertical, M8 and M9 carry
power), so these nets detour round the slices. Scan ports on the north edge,
near the chains' ends, would keep them out of the slice row.

Tree rule
---------

The trunk and H-tree nets carried the rule ``guard_clk_tree`` of double
width and spacing on M4 to M7. The kit allows no wire of twice the minimum
width on those layers: the LEF's ``LEF58_WIDTHTABLE`` lists 0.024 and 0.120
um on M4 and M5 and 0.032 and 0.160 um on M6 and M7, and the DRC deck flags a
width that is an even multiple of the minimum (M4.W.3 to M7.W.3). The rule
left 246 ``Rect Only`` markers on M4 and M5 where the wide wires met vias.
``flow/guard_top/clock_tree.tcl`` now keeps the double spacing and the plain
width. This change is in the flow. It has not been detail-routed yet.

Trial of the tree buffers and the banks
---------------------------------------

Two more changes were built in a clone of commit 2a01b7f with the slice
views of the 1b2ff0b chain, on four threads, through ``make place-top``,
``make cts-top`` and ORFS's global route.

* Trunk and H-tree repeaters ``BUFx12f_ASAP7_75t_SL`` in place of
  ``BUFx12_ASAP7_75t_L``, still 100 um apart. A chain of seven repeaters on
  plain-width M6 timed at SS gave 35.5 ps per 100 um for it against 50.4 ps
  for the old cell, and ``BUFx16f`` and ``BUFx24`` were slower per um. At
  160 um the tree builder's long-wire repair added 19 buffers and the slice
  pins spread over 33 ps.
* Each configuration bank (address, data, valid, busy and clock gate) held
  FIRM over the middle of its four slices' ``cfg_*`` pins (x = 279.7 and
  890.3 um) before global placement, and kept in a region after it. A region
  during global placement made the placer diverge (GPL-0305), and banks moved
  after global placement left their output inverters behind.

The probe at SS and FF, one corner a session, against the 1b2ff0b databases of
the same stages (ps):

==================================== ========================= =========================
Figure                                1b2ff0b                   trial
==================================== ========================= =========================
clock tree, SS, slice pins mean       951.8 (spread 3.1)        692.5 (spread 3.1)
clock tree, SS setup                  2,830, -273.1, -109,884   2,288, -257.2, -66,438
clock tree, FF hold                   3,329, -61.3, -33,588     855, -48.3, -6,047
global route, SS, slice pins mean     873.2 (spread 12.4)       734.2 (spread 11.0)
global route, SS setup                3,545, -359.1, -153,426   4,589, -392.7, -167,824
==================================== ========================= =========================

Setup is given as failing endpoints, WNS and TNS. After global route, by
group (endpoints, worst ps):

=============================================== ============== ==============
Start to end (SS setup, global route)            1b2ff0b        trial
=============================================== ============== ==============
``link_wr_data`` ports to the slices             2,048, -106.6  2,048, -101.1
``fabric_rsp_data`` ports to the slices          851, -66.2     1,615, -59.8
configuration banks to the slices' ``cfg_*``     151, -359.1    43, -133.7
west bank to east bank                           0              46, -178.8
``u_slice7`` ``err_*`` to the error log         72, -263.0     41, -392.7
lockup latches to the next slice's ``scan_in``   101, -106.2    112, -150.1
``scan_in`` ports to ``u_slice0``                16, -232.6     16, -253.9
=============================================== ============== ==============

The faster tree takes 139 ps out of the slice pins' arrival after global
route and cut the hold misses at FF to a quarter at the tree stage. The bank
placement takes the worst configuration path from -359.1 to -133.7 ps, but
the bank-to-bank path, now 610 um long, fails by 178.8 ps, and the grant path
from slice 7 into the error log loses 130 ps. After global route the trial
as a whole reads worse than the 1b2ff0b top, so neither change is in the
flow. They are kept on the branch ``top-closure-trial`` for the next build,
which also needs the error channel stage and the scan ports on the north
edge. Global route overflow was 0 on both, with 9.2% usage against 8.3%.

Method
------

``flow/guard_top/probe_tree.tcl`` runs in OpenROAD with one corner loaded
(``PROBE_CORNER`` ss or ff, ``PROBE_LIBS``, ``PROBE_SLICE_LIB``), the
functional constraints with the tree built (``PROBE_SDC``) and parasitics
from placement, from a global route of its own with the flow's settings, or
from a SPEF (``PROBE_PARASITICS``, ``PROBE_SPEF``). Guides read back from the
flow's global route gave the clock stages half their delay, so the probe
routes again. It prints the slice pin arrivals, the top's registers against
the slice pins plus the view's insertion delay, and every failing setup and
hold endpoint grouped by start and end. It stops with ``probe: FAIL`` on an
unknown corner, an unknown parasitics mode or a missing file, and was seen
to do so once for each.

Open
----

* The tree rule has not been detail-routed, so whether the ``Rect Only``
  markers are gone is not known.
* The 5x widths on M6 and M7 (0.160 um) are legal and could win back the
  plain width's resistance. They were not tried.
* Hold at FF after global route was not measured.
* Every figure rests on the slice's abstract and its typical-only SRAM views.
