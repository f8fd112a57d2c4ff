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

The write-out and the notices now read the metadata with their own slot
index, each straight from a flop, and the state selects only at the end of
the path, where the queues and ``out_tag`` already took their load enables.

.. list-table::
   :header-rows: 1

   * - Read
     - Index
     - Bits
     - Readers
   * - ``out_word``
     - ``out_slot``
     - tag, key, line (60)
     - ``write_word``, ``poison_record``, ``out_tag``
   * - ``notice_tag``
     - ``notice_pick``
     - tag (14)
     - the retry notice's tag
   * - ``feed_key``, ``feed_line``
     - ``feed_index``, the former select
     - key, line (46)
     - ``line_key``, ``line_address``

Each reader was checked in the RTL for the cycles in which it loads.
``write_word`` is written into an egress queue slot only with
``write_grant``, which needs ``write_valid``, and ``poison_record`` is read
by the error queue only behind its held ``poison_valid``. The retry notice's
tag is queued only with ``notice_valid``, and ``out_tag`` loads only with
``write_valid & write_grant``. In each of those cycles the old select named
the same slot as the new index. While the valid is low the port may now
carry another slot's word. The queue entries and ``poison_word`` that load
then, including the entries whose gates open in reset, are not counted and
are never read, so the contents that differ are never used.

The engine feed keeps the old select on its own read. Its gate
(``u_feed_gate``) also opens in reset, when the select names the write-out
or notice slot, so ``line_key`` and ``line_address`` would otherwise load
another slot's word in the first cycle of a reset and hold it at the ports
until the next feed. A first form of the change read the feed with
``feed_pick`` and failed the port proof below in its base case at cycle 4.
That counterexample was not read out, and the reset load is the difference
that the RTL shows. These registers were not among the failing endpoints,
and their read stays inside the write buffer.

No flop is added or removed, and every register of the write buffer loads
the same value in every cycle, reset cycles included.

Equivalence
-----------

``make unit-write-reads`` (check ``write-reads`` of
``tests/unit/change_equivalence.py``) proves the write buffer equal to
commit f9733ef at its ports by induction. It uses the miter, the harness,
the memory cut and the register match of ``make unit-write-selects``,
with every register matched to its namesake. A new miter parameter,
``WORDS_WHEN_VALID``, compares ``write_word``, ``poison_record`` and
``notice`` only under their valids, as argued above. The rule of that check
that no write is pushed into a full order queue is kept, since the register
match bounds the order count. The planted fault reads the notice tag with
``feed_pick``.

.. code-block:: text

   unit-write-reads: reference is rtl/write_buffer.sv at commit f9733ef
   unit-write-reads: mutant_notice_feed_slot: ports or register match differ at step 7 (cycle 3), 10 s
   unit-write-reads: own_reads: base case holds for 12 steps, 355 s
   unit-write-reads: own_reads: induction step holds at depth 3, 92 s
   PASS unit-write-reads (proved by induction, 1 mutants caught)

The target took 549 s, with synthesis running beside it. ``&scorr`` reduced
the model to 6,534 latches and 88,349 AND nodes before ``ind``.

Bench
-----

``make bench`` passed all 12 runs with the parent's figures
(``line_check_cycles`` 72.00, ``read_request_latency_cycles`` 5,
``read_response_latency_cycles`` 2, ``request_interval_cycles`` 1.00). Each
log is the same as the parent commit's, line for line, apart from
Verilator's run time lines. No bench check was changed.

A scratch copy of ``rtl/write_buffer.sv`` in the build folder, with the
notice tag read with ``feed_pick`` as in the planted fault of the proof, was
built into the bench and run with all 12 runs:

9 of the 12 runs failed, and ``test=latency``, ``test=tracker`` and
``test=ahb`` passed. The first failures:

.. code-block:: text

   test=workload: BENCH FAIL slice 0 tag a line 3c6ef36004 opcode 2: unexpected retry (guard cycle 616, test workload)
   test=mac_failure: BENCH FAIL slice 0 tag 1e line 7fee opcode 2: unexpected retry (guard cycle 3042, test mac_failure)
   test=config: BENCH FAIL slice 0 tag 18c line 1350: expected retry 1, saw 0 retries (closed 0) (guard cycle 7003, test config)

The other six failed with an unexpected retry on a write.

Synthesized netlist
-------------------

``make synth-slice FLOW_CORES=2`` was run on the first form and on this
change. The parent's figures come from its synthesized netlist of the same
flow, made with the same command in another build folder, which reproduces
the figures of RTL change 18.

.. list-table::
   :header-rows: 1

   * - Item
     - f9733ef
     - First form
     - This change
   * - cells
     - 98,155
     - 103,696
     - 103,200
   * - flops
     - 20,966
     - 20,966
     - 20,966
   * - cell area
     - 18,816.6 um2
     - 19,347.6 um2
     - 19,331.9 um2
   * - SLVT share
     - 23.6%
     - 18.5%
     - 19.8%

The change adds 5,045 cells and 515.3 um2 (2.7%), almost all of it in the
second and third 64-way reads. The specification's floorplan places 21,240
um2 of cells at 54%, and the slice's placed area has not been measured on
this change.

Both netlists were timed in OpenSTA with the kit's SS libraries and
``constraints/guard_slice.func.sdc``, with ideal clocks and no wires, so the
figures show the logic only. The table gives the worst path of each group,
with the cells from the start flop's output to D:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - f9733ef
     - This change
   * - states to ``g_local[*].stored``
     - 136
     - +295.6 ps, 17 cells
     - +489.4 ps, 8 cells
   * - states to ``g_queue[*].stored``
     - 372
     - +290.9 ps, 18 cells
     - +378.4 ps, 13 cells
   * - states to ``out_tag``
     - 14
     - +337.5 ps, 16 cells
     - +415.1 ps, 11 cells
   * - states to ``poison_word``
     - 60
     - +361.8 ps, 14 cells
     - no path
   * - states to ``line_key``, ``line_address``
     - 46
     - +361.8 ps, 14 cells
     - +324.5 ps, 14 cells
   * - indices to ``g_local[*].stored``
     - 112
     - +296.0 ps, 17 cells
     - +334.6 ps, 13 cells
   * - indices to ``g_queue[*].stored``
     - 360
     - +291.6 ps, 17 cells
     - +322.9 ps, 15 cells
   * - whole slice
     -
     - -21.7 ps, TNS -459.0 ps
     - -0.5 ps, TNS -15.0 ps

The states are ``out_state`` and ``feed_state``, the indices ``out_slot``,
``notice_pick`` and ``feed_pick``. In the parent the worst state path to the
merge decodes ``feed_state`` in three cells, fans out through three levels of
buffers of ten loads each and then passes the 64-way read. After the change
the states reach the queue entries only through the selects at the end: the
notice's choice of ``out_tag`` at ``OUT_DONE`` (two cells before D), and the
egress queue's choice between the tracker word and ``write_word``. No state
flop reaches ``poison_word``. The feed's own read is now slower from the
states by 40.5 ps, because it has a read of its own behind the decode. It
ends inside the write buffer. The failing endpoints of both whole-slice
timings are ``err_data`` outputs, outside the changed logic.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 41.4 s for the runs (39.7 s on the parent)
   * - ``make unit-write-reads``
     - PASS, proved by induction at depth 3, 1 planted fault caught, 549 s
   * - ``make bench`` with the planted fault
     - 9 of 12 fail, as above
   * - ``make synth-slice FLOW_CORES=2``
     - 103,200 cells, 20,966 flops, 19,331.9 um2
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff-fn``
     - design, bench (15 of 15) and coverage (3 of 3) pass, lock not
       applicable; mutants had not ended after about 35 minutes when this
       record was written, so it has no result here

Not run
-------

No placement, clock tree or routing was run on this change, so the routed
slack of the groups above, the placed area and the utilization are not known.
``out_slot`` and ``notice_pick`` now drive 74 bits of 64-way read, and the
decoded select still drives the feed's 46, where it drove 60 before. Their
buffer trees are made only at placement. Sign-off's gate-level, equivalence, ``rtl`` and timing
checks, ``make xcheck``, ``make ci`` and the other unit checks were not run.
The proof assumes, as the check of RTL change 18 does, that no write is
pushed into a full order queue, and it holds ``test_enable`` low.
