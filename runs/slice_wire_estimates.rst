Global-route estimates against extraction on the a40f2ad slice
===============================================================

The routed a40f2ad slice read -41.6 ps at SS in the ECO stage's own
extraction before its repair, where the global-route probe of the same
netlist had read -3.3 ps (record: Slice route, ECO and sign-off of the
a40f2ad slice). This record finds where the 38 ps went. It uses scratch
OpenROAD scripts, not committed, on the a40f2ad build: ``5_1_grt.odb`` with
``estimate_parasitics -global_routing`` at SS, and the same netlist with the
ECO stage's SPEF of the routed database before repair
(``5_2_eco_before.spef``).

Totals agree
------------

The estimate was written as SPEF (``estimate_parasitics -global_routing
-spef_file``) and compared net by net with the extraction, over all 106,093
nets of the two files. Long nets agree within a few per cent in both their
total wire resistance and capacitance. Short nets come out smaller extracted
than estimated.

=========================== ======== ================ ================
Estimated wire capacitance  Nets     Extracted R /    Extracted C /
                                     estimated R      estimated C
=========================== ======== ================ ================
under 2 fF                  87,910   0.75             0.78
2 to 5 fF                   8,428    0.89             0.98
5 to 10 fF                  4,998    0.84             0.93
10 to 20 fF                 3,965    0.97             1.02
20 to 40 fF                 787      0.99             1.01
40 fF and more              5        1.00             1.04
=========================== ======== ================ ================

Where the time went
-------------------

The worst endpoint, ``u_response_merge.g_local[0].stored[6]``, was timed
through the same pins with both parasitics. The clocks moved together (launch
31.2 ps and capture 29.5 ps earlier extracted). The data path grew by
43.5 ps, nearly all of it in the wires of two high-fanout nets of the
write buffer's slot read select:

.. code-block:: text

   estimate   extracted   pin (wire delay, slew at the pin in ps)
     39.8       61.6      place18068/A  slew 126.6 -> 188.0  net of place18075 (BUFx24, 81 loads)
     28.2       39.1      _095181_/B    slew 102.7 -> 131.4  net of place18068 (BUFx6f, 49 loads)
     21.6       28.3      _095212_/A2   slew  73.5 ->  91.3  net of place15422 (BUFx6f, 3 loads)

The net of ``place18075`` has 11.9 kOhm and 31.3 fF estimated and 11.2 kOhm
and 32.5 fF extracted, and that of ``place18068`` 6.35 kOhm and 16.0 fF
against 6.59 kOhm and 16.5 fF. The totals agree, so the difference lies in
how the resistance is spread between the driver and the far loads: the
routed tree of a net of 50 to 80 loads reaches its far loads through more
of its resistance than the Steiner tree that the estimate assumes.

Every failing group of the routed slice ran through such a net. The select
of the write buffer's slot read drove 66 to 81 loads, the MAC ring's fresh
select 47, and the request check's ``s4_word`` path to the meta gate enables
56 (record: Slice route, ECO and sign-off of the a40f2ad slice). Setup
repair at placement and global route sees only the estimate and leaves them
a few picoseconds short, and the ECO stage, which estimates each net it
changes, sees the same thing again.

Fixes
-----

Two RTL changes shorten the two worst selects (run records RTL change: slot
metadata reads, and RTL change: MAC fresh select). A limit of 32 loads on
data nets from the floorplan on was also tried as a flow setting, so that the
repairs would split such nets by location into shorter ones whose estimates
agree better with extraction. 427 signal nets of the a40f2ad slice had more
than 32 loads and 167 more than 48. The limit was set by ``set_max_fanout``
in a post-floorplan hook, which carries it in the stage constraints only.

Two builds were taken to global route on four threads in scratch worktrees,
from the RTL of the a40f2ad slice with the limit (first build), and with the
limit and the first form of RTL change 19, the one with separate reads
(second build). Each was probed at SS from its global routes, as the a40f2ad
build had been:

====================================== ============== ============== ==============
Figure                                 a40f2ad        Limit          Limit and
                                                                     first form
====================================== ============== ============== ==============
placement, flow setup WNS              +0.9 ps        -1.6 ps        -1.2 ps
tree repair, hold buffers              5,617          5,946          5,216
after the tree repair, setup WNS       -16.0 ps       -25.5 ps       -56.7 ps
cells after the global-route repairs   109,258        111,306        115,700
design area at global route            22,062 um2     22,277 um2     22,692 um2
probe at SS, setup WNS                 -3.3 ps        -68.5 ps       -27.7 ps
probe at SS, failing endpoints         21             106            61
probe at SS, hold WNS                  +22.9 ps       +19.3 ps       +11.7 ps
====================================== ============== ============== ==============

.. code-block:: text

   limit alone
   probe:     7 -68.5  u_line_tracker.g_entry[*].stored_write_reg/QN -> u_config_sink.reads_old[*]_reg/D
   probe:    58 -34.0  u_line_tracker.ready[*]_reg/QN -> u_fabric_egress.g_queue[*].stored[*]_reg/D
   probe:     1 -22.9  link_req_valid -> u_request_check.u_s1_gate.u_icg_copy*/ENA
   probe:    24  -6.9  u_error_queue.read_pointer[*]_reg/QN -> err_data[*]
   probe:     7  -2.2  u_write_buffer.feed_state[*]_reg/QN -> u_response_merge.g_local[*].stored[*]_reg/D
   limit and first form of change 19
   probe:    61 -27.7  u_error_queue.read_pointer[*]_reg/QN -> err_data[*]

With the first form of change 19 every write buffer group is gone from the
probe, and only the error queue's output paths to ``err_data`` miss. The limit
alone made the global-route estimate worse, not better, with new misses from
the line tracker, and it added about 2,000 cells and 215 um2. A global-route
probe cannot show whether the limit brings the routed delays nearer their
estimates, which was its purpose, and neither build was routed. The limit is
therefore not in the flow. The first form of change 19 was replaced by a form
that costs 85.8 um2 instead of 515.3 um2 (record RTL change: slot metadata
reads), because the second build's 22,692 um2 at global route is 55% of the
core, over the slice's 54%. Neither of the two RTL changes as merged has been
placed yet.

Placement with both changes as merged
-------------------------------------

The slice of commit a3290a5, with RTL changes 19 (registered read index) and
20 as merged and without the fanout limit, was synthesized and placed on four
threads in a scratch worktree (``make place-slice``). Synthesis gave 99,608
cells and 19,092.6 um2. The placement's own report after its timing repair
reads setup +1.5 ps and hold -0.1 ps, against +0.9 ps and -0.3 ps for the
a40f2ad slice, at a design area of 21,023 um2 against 20,731 um2 (1.4% more).
The tree step was stopped at its start, so the two changes have not been
timed from a tree, a global route or a detailed route.
