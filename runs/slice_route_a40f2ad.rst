Slice route, ECO and sign-off of the a40f2ad slice
==================================================

The slice of commit a40f2ad (record: Slice closure, sixth pass) had been
placed, given its tree and routed globally in a scratch worktree of that
commit, on four threads. Its slice inputs (RTL, constraints, ``flow/common``,
``flow/guard_slice``) are those of the present main branch. This record
takes that database through detailed route, the ECO stage, fill, GDS and the
renamed SPEF, with the repository's own target and eight threads:

.. code-block:: text

   make route-slice FLOW_CORES=8 ECO_CORES=8

The tree and global route were reused, since their results were newer than
their inputs. Sign-off then ran on the result from the same worktree.

Detailed route
--------------

The router cleared the layout in six passes, in 2 h 39 min on eight threads
with a peak of 41.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36745.
   [INFO DRT-0199]   Number of violations = 6273.
   [INFO DRT-0199]   Number of violations = 4695.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:39:17[h:]min:sec. CPU time: user 69352.31 sys 1624.27 (742%). Peak memory: 41126036KB.

The dd46c32 slice had taken 2 h 11 min in the same number of passes
(32,947 violations after the first).

ECO
---

The ECO stage's own extraction of the routed slice read -41.6 ps at SS on
408 endpoints before its repair. The global-route probe of the same database
had read -3.3 ps on 21 (record: Slice closure, sixth pass). The endpoints are
the same family in both: the queue words of the response merge and the
egress queue (``u_response_merge.g_local[*].stored``,
``u_fabric_egress.g_queue[*].stored``) and ``u_response_merge.offer_stage``,
reached from the write buffer's ``out_state`` and ``feed_state``. Detailed
routing therefore cost these paths about 38 ps against the global-route
estimate.

.. code-block:: text

   eco: 276 cells added, 22 resized, 50 swapped to another threshold voltage, 0 removed
   eco: 760 nets to route (0 clock nets, 164 with unchanged pins), 0 of them without guides
   eco: detailed route took 79.9 minutes, 0 violations, 0 antenna nets
   eco: corner check   worst before   worst after   total before   total after   failing before   failing after (ps)
   eco: slow   setup         -41.6         -42.8        -4261.8       -4344.0              408             253
   eco: slow   hold           15.5          28.8            0.0           0.0                0               0
   eco: fast   setup          98.6         105.6            0.0           0.0                0               0
   eco: fast   hold           -8.5           5.4          -13.3           0.0                4               0
   eco: done in 94.4 minutes

The repair met hold at both corners and removed 155 of the 408 setup
endpoints, but not the worst. Its own estimate after the setup repair was
-4.1 ps on 5 endpoints; after the changed nets were routed and the slice
extracted again it was -42.8 ps. The repair judges a changed net by its
estimated wire, and the routed wires of these paths are longer, so the stage
cannot close them. The cause of the 38 ps between the global-route estimate
and the routed paths (detours, layer assignment or coupling) was not traced
in this run.

The picture shows the final database, drawn from ``6_final.def`` by
``flow/common/layout_picture.py``. Fill cells cover the free rows, so the
cells show as an even hatch; the five SRAMs of the macro column stand on the
west edge.

.. image:: ../doc/images/guard_slice_routed_a40f2ad.png

Sign-off
--------

Sign-off ran as two runs side by side from the worktree, one for the
drc and drop checks and one for the rest, without the function checks:

.. code-block:: text

   signoff run signoff/guard_slice.toml --only lock,size,equiv,rtl,structure,crossings,frozen,macros,grid,routing,antenna,power,lvs,corners,parasitics,slack,clocks,electrical,rebuilt,goals,faults,record,placement,exceptions,constrained,sdc,gatesim -j 8 --out <out>/a
   signoff run signoff/guard_slice.toml --only drc,ir -j 2 --out <out>/b

.. code-block:: text

   PASS  placement    4 of 4 items passed, 110 s
   PASS  size         2 of 2 items passed, 114 s
           note: the design has 88606 of the 192000 cells planned
   PASS  structure    6 of 6 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 404 s
   FAIL  crossings    6 of 7 items passed, 413 s
           fail pending/*: nothing fails under the pending row guard_slice:crossings: remove the row
   PASS  lvs          7 of 7 items passed, 874 s
   PASS  grid         7 of 7 items passed, 879 s
   PASS  rtl          6 of 6 items passed, 905 s
   PASS  macros       15 of 15 items passed, 913 s
   PASS  electrical   13 of 13 items passed, 980 s
   PASS  parasitics   3 of 3 items passed, 985 s
   OPEN  slack        35 of 36 items passed, 992 s
           fail setup/func/SS: -0.042751 ns (at least 0), u_write_buffer.out_state[1]_reg/QN to u_response_merge.g_local[0].stored[4]_reg/D; 249 of 44986 endpoints miss, by 4.335 ns in all
   PASS  corners      11 of 11 items passed, 992 s

Crossings fails only on its pending row: every crossing item passes, so RTL
change 17 has removed the reset synchronizer's fault, and the row
``guard_slice:crossings`` is removed. Hold passes at every corner and in
both modes. The worst slack in sign-off's timing tables is:

===== ============== ============
Mode  Corner         Setup, hold
===== ============== ============
func  SS             -42.8, +18.1
func  TT             +88.0, +13.5
func  FF             +125.8, +5.4
shift SS, TT, FF     hold +18.1, +13.5, +5.4
===== ============== ============

The setup misses at SS, grouped by start and end:

========= ========= ==============================================================================
Endpoints Worst     Start to end
          (ps)
========= ========= ==============================================================================
104       -42.8     ``u_write_buffer.out_state[*]`` to ``u_response_merge.g_local[*].stored[*]``
92        -37.2     ``u_write_buffer.out_state[*]`` to ``u_fabric_egress.g_queue[*].stored[*]``
4         -36.3     ``u_mac_engine.phase_reg`` to ``u_mac_engine.state[*][*]``
7         -22.9     ``u_write_buffer.out_state[*]`` to ``u_write_buffer.out_tag[*]``
8         -20.0     ``u_write_buffer.feed_state[*]`` to ``u_response_merge.g_local[*].stored[*]``
22        -13.1     ``u_write_buffer.feed_state[*]`` to ``u_fabric_egress.g_queue[*].stored[*]``
8         -7.3      ``u_request_check.s4_word[*]`` to the write buffer's meta gate enables
4         -6.6      ``u_write_buffer.out_state[*]`` to ``u_error_queue.poison_word[*]``
========= ========= ==============================================================================

The same endpoint, ``u_response_merge.g_local[0].stored[6]``, read at SS
from the global routes and from the final SPEF (scratch OpenROAD script) shows
where the time went. The launch and capture clocks both arrive about 30 ps
earlier in the routed slice, so the clock costs 1.6 ps net. The data path
from the flop's clock pin to D is 788.5 ps at global route and 817.0 ps
routed. In the routed path the select reaches the entries through a
``BUFx16f`` of 66 loads (58.4 ps) and an ``AND3x1`` that then takes 123.0 ps
(76.3 ps at global route), so the wire that this buffer drives is much
slower than its estimate. The select runs from one state flop to every word
of two queues, and the next pass has to shorten it in the netlist, with a
copy of the state or of its decoded select for each queue, placed beside it.

The clocks, routing, gatesim, power, goals, faults and record checks of the
first run, and both checks of the second (drc and ir), had not ended after
about 30 minutes, when the runs were stopped, so they have no result here.
The dd46c32 slice's run had needed 72 minutes for clocks, 69 for ir and 92
for drc. The slice is therefore not signed off, and no verdict line exists
for this run.

What was not run
----------------

The function checks (design, bench, coverage, mutants) were left out of the
sign-off run, since the RTL is that of the function run at commit daab703
(record: RTL change: late selects). ``make measure``, ``make flat-timing``,
``make scan-sim`` and ``make xcheck`` were not run on this slice, and its
timing views were not written, so the top has not been built on it.
