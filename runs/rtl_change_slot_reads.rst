RTL change: slot metadata reads
===============================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. It is the nineteenth
change since the freeze and is made in ``rtl/write_buffer.sv`` alone.

The reason is the sign-off run of the routed and ECO'd slice of commit
a40f2ad (record Slice route, ECO and sign-off of the a40f2ad slice). Setup
missed at SS on 249 of 44,986 endpoints, worst -42.8 ps, and 237 of them
start at the write buffer's ``out_state`` or ``feed_state``:

.. code-block:: text

   fail setup/func/SS: -0.042751 ns (at least 0), u_write_buffer.out_state[1]_reg/QN to u_response_merge.g_local[0].stored[4]_reg/D; 249 of 44986 endpoints miss, by 4.335 ns in all

========= ========= ==============================================================================
Endpoints Worst     Start to end
          (ps)
========= ========= ==============================================================================
104       -42.8     ``u_write_buffer.out_state[*]`` to ``u_response_merge.g_local[*].stored[*]``
92        -37.2     ``u_write_buffer.out_state[*]`` to ``u_fabric_egress.g_queue[*].stored[*]``
7         -22.9     ``u_write_buffer.out_state[*]`` to ``u_write_buffer.out_tag[*]``
8         -20.0     ``u_write_buffer.feed_state[*]`` to ``u_response_merge.g_local[*].stored[*]``
22        -13.1     ``u_write_buffer.feed_state[*]`` to ``u_fabric_egress.g_queue[*].stored[*]``
4         -6.6      ``u_write_buffer.out_state[*]`` to ``u_error_queue.poison_word[*]``
========= ========= ==============================================================================

Cause
-----

The write buffer had one read of the slot metadata (``meta_word``) for three
readers. Its index was ``feed_pick`` when the engine feed started, else
``out_slot`` in ``OUT_WORD``, else ``notice_pick``. The worst path, read at
SS from the routed database, decodes the state next to the state flops
(``NAND2``, ``OR3``, ``AO32`` at y = 136 um, 586.7 ps), drives the 6-bit index
through a ``BUFx16f`` of 66 loads at (118, 185) into a chain of seven
AND-OR cells of the 64-way read at y = 171 um, and crosses 70 um to the
queues' push logic at y = 255 um:

.. code-block:: text

     457.9  u_write_buffer.out_state[1]_reg/QN
     586.7  _086884_/Y (106.9,136.9) AO32x2_ASAP7_75t_SL fanout 3
     769.5  wire29059/Y (117.9,184.7) BUFx16f_ASAP7_75t_R fanout 66
     854.9  _095383_/Y (125.3,175.8) AND3x1_ASAP7_75t_SL fanout 1
    1093.6  place15456/Y (118.5,187.4) BUFx6f_ASAP7_75t_L fanout 3
    1182.8  _095414_/Y (96.1,254.9) AO21x2_ASAP7_75t_SL fanout 8
    1218.6  u_response_merge.g_local[0].stored[4]_reg/D

The state decode takes about 130 ps in front of the read. The routed wires
behind the 66-load buffer also made the first AND3 of the read 47 ps slower
than at global route, so the ECO stage could not close the group.

Change
------

The shared read stays, and its index is now selected from two flops.
``meta_slot`` is loaded a cycle ahead with the slot that the old select named
after the feed: ``out_slot`` when the write-out enters or stays in
``OUT_WORD``, else ``notice_pick``. Its next value is formed from
``out_next`` and the next values of ``out_slot`` and ``notice_pick``, all
known in the cycle before. ``write_left`` does not enter it, because it
moves only ``OUT_WAIT``. Only ``feed_start`` then selects in front of the
64-way read, in one level:

.. code-block:: systemverilog

   assign meta_index = feed_start ? feed_pick : meta_slot;

``meta_slot`` resets to slot 0, which is the value of ``notice_pick`` after
reset, and ``out_state`` leaves reset in ``OUT_IDLE``. It therefore names the
same slot as the old select in every cycle after the first edge in reset,
reset cycles included, so every
register of the write buffer, ``line_key`` and ``line_address`` among them,
loads the same value as before, and every port carries the same value.
``notice_pick`` now takes its next value from the net ``notice_next``, which
``meta_slot`` shares.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Loads
   * - ``meta_slot``
     - 6
     - 0
     - the next ``out_slot`` when the next state is ``OUT_WORD``, else the
       next ``notice_pick``

The change adds these six flops and no other register.

``feed_start`` is ``(feed_state == FEED_IDLE) & line_ready & feed_waiting``,
and ``line_ready`` is ``!staged_valid & !reset`` in the MAC engine, where
``reset`` is the engine's reset copy. Every term comes from a flop, so the
cone is two gates deep. In the synthesized netlist, for index bit 0,
``feed_state`` passes an ``AND3`` and an ``AND4`` that also takes the feed
side of the select, ``staged_valid`` passes a buffer, an inverter and an
``OA31`` that takes ``meta_slot``, and the two sides meet in one ``NOR2``,
which drives the read's first decode.

An earlier form of this change (commit 1a9ecbc) gave the write-out and the
notices reads of their own, ``out_word`` with ``out_slot`` and
``notice_tag`` with ``notice_pick``, and left the engine feed on the old
three-way select. It passed the bench and the port proof, with the words
compared only under their valids, and removed the state decode from the front
of the failing paths. Its second full-width 64-way read added 5,045 cells and
515.3 um2 to the synthesized slice (103,200 cells, 19,331.9 um2). The slice
is at its outline's area goal of 42,000 um2 and at 54% utilization of its
routed cells, its target, so that area could not be afforded.

Equivalence
-----------

``make unit-write-reads`` (check ``write-reads`` of
``tests/unit/change_equivalence.py``) proves the write buffer equal to
commit f9733ef at its ports by induction. It uses the miter, the harness,
the memory cut and the register match of ``make unit-write-selects``. The
match now also holds ``meta_slot`` to ``out_slot`` when the old copy's
``out_state`` is ``OUT_WORD`` and to ``notice_pick`` otherwise. Every port
is compared in every cycle, as in that check, including ``write_word``,
``poison_record`` and the notice. The miter parameter of the earlier form,
which compared these words only under their valids, is no longer needed and
was removed. The rule that no write is pushed into a full order queue stays
assumed. The planted fault loads ``meta_slot`` with ``notice_pick`` in place
of its next value.

.. code-block:: text

   unit-write-reads: reference is rtl/write_buffer.sv at commit f9733ef
   unit-write-reads: mutant_late_notice_slot: ports or register match differ at step 7 (cycle 3), 17 s
   unit-write-reads: registered_slot: base case holds for 12 steps, 458 s
   unit-write-reads: registered_slot: induction step holds at depth 3, 115 s
   PASS unit-write-reads (proved by induction, 1 mutants caught)

The target took 694 s, with the sign-off run beside it for its last minutes.
``&scorr`` reduced the model from 12,939 latches and 153,370 AND nodes to
6,588 and 77,109 before ``ind``.

Bench
-----

``make bench`` passed all 12 runs with the parent's figures:

================================= ======= ===========
Figure                            f9733ef This change
================================= ======= ===========
``line_check_cycles``             72.00   72.00
``read_request_latency_cycles``   5       5
``read_response_latency_cycles``  2       2
``request_interval_cycles``       1.00    1.00
================================= ======= ===========

Each log is the same as the parent commit's, line for line, apart from
Verilator's run time lines. No bench check was changed. The bench was built
with one Verilator job in place of four, through a wrapper in the build
folder, to stay within the machine's share.

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` was run on this change (624 s). The figures
of the parent and of the earlier form come from their records' runs of the
same target.

.. list-table::
   :header-rows: 1

   * - Item
     - f9733ef
     - Earlier form
     - This change
   * - cells
     - 98,155
     - 103,200
     - 99,495
   * - flops
     - 20,966
     - 20,966
     - 20,972
   * - cell area
     - 18,816.6 um2
     - 19,331.9 um2
     - 18,902.4 um2
   * - SLVT share
     - 23.6%
     - 19.8%
     - 18.8%

Against the parent the change adds 1,340 cells and 85.8 um2 (0.46%). The
six flops and their input selects account for little of it, and the rest
was not traced to its logic. The SLVT share fell from 23.6% to 18.8%, which
points to a different mapping by ABC rather than to added logic. Against the earlier form it saves 3,705 cells and 429.5 um2. The
slice's placed area has not been measured on this change.

The netlist was timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, by the
earlier form's timing script with its start and end groups. ``meta_slot`` was
added to the indices. The table gives the worst path of each group, with the
cells from the start flop's output to D:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - f9733ef
     - Earlier form
     - This change
   * - states to ``g_local[*].stored``
     - 136
     - +295.6 ps, 17 cells
     - +489.4 ps, 8 cells
     - +311.2 ps, 14 cells
   * - states to ``g_queue[*].stored``
     - 372
     - +290.9 ps, 18 cells
     - +378.4 ps, 13 cells
     - +299.2 ps, 17 cells
   * - states to ``out_tag``
     - 14
     - +337.5 ps, 16 cells
     - +415.1 ps, 11 cells
     - +329.1 ps, 13 cells
   * - states to ``poison_word``
     - 60
     - +361.8 ps, 14 cells
     - no path
     - +346.8 ps, 14 cells
   * - states to ``line_key``, ``line_address``
     - 46
     - +361.8 ps, 14 cells
     - +324.5 ps, 14 cells
     - +346.8 ps, 14 cells
   * - indices to ``g_local[*].stored``
     - 112
     - +296.0 ps, 17 cells
     - +334.6 ps, 13 cells
     - +381.6 ps, 13 cells
   * - indices to ``g_queue[*].stored``
     - 360
     - +291.6 ps, 17 cells
     - +322.9 ps, 15 cells
     - +374.7 ps, 14 cells
   * - whole slice
     -
     - -21.7 ps, TNS -459.0 ps
     - -0.5 ps, TNS -15.0 ps
     - -11.4 ps, TNS -571.2 ps

Every worst state path of this change starts at ``feed_state`` and passes
``feed_start``, the select and the read. The same pass split by start flop
shows what the change removed:

================= ========================= ========================= ========================= =========================
Start             ``g_local[*].stored``     ``g_queue[*].stored``     ``out_tag``               ``poison_word``
================= ========================= ========================= ========================= =========================
``out_state``     +456.4 ps, 8 cells        +455.6 ps, 10 cells       +513.8 ps, 7 cells        no path
``feed_state``    +311.2 ps, 14 cells       +299.2 ps, 17 cells       +329.1 ps, 13 cells       +346.8 ps, 14 cells
``feed_waiting``  +320.5 ps, 15 cells       +313.6 ps, 16 cells       +338.3 ps, 14 cells       +367.8 ps, 14 cells
``staged_valid``  +322.5 ps, 15 cells       +315.6 ps, 16 cells       +338.6 ps, 14 cells       +367.9 ps, 14 cells
``meta_slot``     +392.5 ps, 13 cells       +379.3 ps, 15 cells       +409.5 ps, 12 cells       +427.1 ps, 12 cells
================= ========================= ========================= ========================= =========================

``out_state``, which started 207 of the 237 failing endpoints, now reaches
the queue entries and ``out_tag`` only through the load selects at their
flops, and no longer reaches ``poison_word``, ``line_key`` or
``line_address``. The worst ``feed_state`` path to the merge takes two
cells to the select, where the parent's took three to decode the state, and
two levels of ten-load buffers, where the parent's took three:

.. code-block:: text

      73.1  u_write_buffer.feed_state[0]_reg/QN DFFHQNx1_ASAP7_75t_L fanout 6
     127.0  _088296_/Y AND3x1_ASAP7_75t_R fanout 3
     165.2  _088303_/Y AND4x1_ASAP7_75t_SL fanout 2
     186.9  _088325_/Y NOR2x2_ASAP7_75t_SL fanout 8
     255.0  _088368_/Y BUFx2_ASAP7_75t_SL fanout 10
     464.2  _145245_/Y AO211x2_ASAP7_75t_SL fanout 1
     529.7  u_response_merge.g_local[0].stored[16]_reg/D

Against the parent's worst state paths they gain 15.6 ps to the merge and
8.3 ps to the egress queue, and lose 8.4 ps to ``out_tag``, where the
parent's worst path started at ``out_state``. Routed, the ``feed_state``
paths missed by up to 20.0 ps on 30 endpoints before the change, so they
may still miss after routing. The worst path into ``meta_slot`` itself starts at ``notice_pick`` and has
+302.7 ps. The whole slice's failing endpoints are ``err_data`` outputs, as
in both other netlists, outside the changed logic, and 50 endpoints fail
where the parent had 32.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 47.2 s for the runs (39.7 s on the parent), logs
       unchanged
   * - ``make unit-write-reads``
     - PASS, proved by induction at depth 3, 1 planted fault caught, 694 s
   * - ``make synth-slice FLOW_CORES=2``
     - 99,495 cells, 20,972 flops, 18,902.4 um2
   * - OpenSTA at SS, ideal clocks, no wires
     - ``out_state`` off the front of the read, worst state path +299.2 ps
       from ``feed_state`` (parent +290.9 ps)
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff-fn``
     - design (14 of 14), bench (15 of 15), coverage (3 of 3) and mutants
       (2 of 2) pass, lock not applicable, 1,912 s
   * - ``make unit-write-selects``
     - PASS, proved by induction at depth 3 against commit 734cb9d with the
       extended register match, 3 planted faults caught, 2,082 s

Sign-off's function checks give the parent's figures:

================================ ============================== ==============================
Figure                           f9733ef                        This change
================================ ============================== ==============================
lines covered                    99.823%, 1,129 of 1,131        99.823%, 1,131 of 1,133
branches covered                 99.148%, 349 of 352            99.157%, 353 of 356
mutants caught, all              96.667%, 29 of 30              96.667%, 29 of 30
mutants caught, control          90%, 18 of 20                  90%, 18 of 20
================================ ============================== ==============================

The uncovered branches and the three surviving mutants are the same as the
parent's, at shifted line numbers. One survivor inverts a bit of the
``OUT_DONE`` constant in the notice push, and one holds the reset of slot 0's
metadata gate low in the logic of ``notice_waiting``.

Not run
-------

No placement, clock tree or routing was run on this change, so the routed
slack of the groups above, the placed area and the utilization are not
known. The ``feed_state`` paths through ``feed_start`` are the ones to watch
after routing. The bench was not run with a planted fault, since no bench
check was added. Sign-off's gate-level, equivalence, ``rtl`` and timing
checks, ``make xcheck``, ``make ci`` and the other unit checks were not
run. The proof assumes, as the check
of RTL change 18 does, that no write is pushed into a full order queue, and
it holds ``test_enable`` low. ``meta_slot`` has no initial value before the
first reset edge, so in a first reset cycle from power-up ``line_key`` and
``line_address`` may load another slot's metadata than before. Both are
uninitialized slot flops at that point in either file.
