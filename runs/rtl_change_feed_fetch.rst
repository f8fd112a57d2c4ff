RTL change: write buffer feed fetch
===================================

This record covers the unit proofs of the twenty-third change since the RTL
freeze, which is made in ``rtl/write_buffer.sv`` alone (commit 4bcbb02).

Cause and change
----------------

At global route the slice's worst setup path, at -44.9 ps, started at the
MAC engine's reset copy and passed ``line_ready`` into ``feed_start``. There
``feed_start`` selected the index of the shared 64-way metadata read and the
MAC register file's read address, and it was driven from a ``BUFx24`` with 82
loads whose far load saw it at 223 ps. The feed now only loads
``line_slot`` under ``feed_start``. A new flop, ``feed_fetch``, is set in the
cycle after it and selects ``line_slot`` in front of the shared read, loads
``line_key`` and ``line_address`` through a gate of its own and enables the
MAC register file's read at ``line_slot``. The write-out word and the retry
notices yield the shared read to ``feed_fetch`` in place of ``feed_start``.
The line is still offered two cycles after ``feed_start`` at the earliest.

The file is therefore not equal at its ports to its parent. When a feed
starts while the write-out is in ``OUT_WORD`` or a retry notice is due, the
word or the notice is held back in the cycle after ``feed_start`` rather than
in the ``feed_start`` cycle, and ``line_key``, ``line_address`` and
``line_mac`` change a cycle later, still before ``line_valid``.

Fitting the port proofs
-----------------------

``make unit-write-selects`` and ``make unit-write-reads`` compare the file
with commits 734cb9d and f9733ef at every port in every cycle. With the feed
running the comparison cannot hold, because the environment's grants and
``notice_room`` are not shifted with the yield, so the two copies drift apart
for good after one differing cycle. Their miter now ties ``line_ready`` low
in both copies and adds ``feed_fetch`` to the register match as a flop that
must stay low. The feed then never starts, and the checks prove what is left
of their changes, the port ready, the write-out state and the registered
write-out or notice slot. They no longer cover the feed, ``line_key``,
``line_address``, ``line_mac`` or the yield of the shared read.

The files of this change were first run with the old miter, in a copy of
commit 4bcbb02, to see the failure. A feed needs about seven cycles from
reset, more than the base case's six, so the base case holds and the
induction step fails (283 s in all):

.. code-block:: text

   unit-write-reads: registered_slot: base case holds for 12 steps, 195 s
   unit-write-reads: registered_slot: induction step undecided after 18 s, see .../registered_slot/step.log
   unit-write-reads: registered_slot gave 'undecided', expected 'equal'
   FAIL unit-write-reads

``make unit-write-selects`` was not run with the old miter.

Results with the fitted miter:

.. code-block:: text

   unit-write-selects: mutant_first_beat_pop: outputs differ at step 7 (cycle 3), 3 s
   unit-write-selects: mutant_wait_reset: outputs differ at step 13 (cycle 6), 550 s
   unit-write-selects: mutant_push_ignored: ports or register match differ at step 5 (cycle 2), 1 s
   unit-write-selects: late_selects: base case holds for 12 steps, 176 s
   unit-write-selects: late_selects: induction step holds at depth 2, 29 s
   PASS unit-write-selects (proved by induction, 3 mutants caught)

   unit-write-reads: mutant_late_notice_slot: ports or register match differ at step 7 (cycle 3), 5 s
   unit-write-reads: registered_slot: base case holds for 12 steps, 218 s
   unit-write-reads: registered_slot: induction step holds at depth 3, 57 s
   PASS unit-write-reads (proved by induction, 1 mutants caught)

=========================== ========================================== ==========================================
Check                       Before (records of changes 18 and 19)      This change, feed held idle
=========================== ========================================== ==========================================
``unit-write-selects``      PASS, depth 3, 3 faults caught, 2,082 s    PASS, depth 2, 3 faults caught, 897 s
``unit-write-reads``        PASS, depth 3, 1 fault caught, 694 s       PASS, depth 3, 1 fault caught, 345 s
=========================== ========================================== ==========================================

The two checks ran side by side, each on one thread. After the framework
gained the feed proof, ``make -j3 unit-late-selects`` passed in 855 s
(``unit-write-selects`` as above, base case 150 s and induction step 30 s at
depth 2, ``unit-merge-ready`` 3 faults caught and no difference in 12
cycles, ``unit-egress-offer`` 1 fault caught and no difference in 12
cycles), and ``make unit-write-reads`` passed again in 298 s beside it.

Feed proof
----------

``make unit-write-feed`` proves properties of the file in the worktree alone,
with the feed running, by k-induction in ABC (``ind``) after a bounded base
case from reset (``bmc3``). It uses the framework of
``tests/unit/change_equivalence.py``. The half memories are cut and read free
data. The MAC register file is replaced by a model that keeps the word of one
watched address, free at the start and then fixed, so that a property proved
for that address holds for every slot. The properties are:

* under ``line_valid``, ``line_key`` and ``line_address`` equal the key and
  line stored for slot ``line_slot``, and ``line_mac`` equals the register
  file's word at ``line_slot``;
* under ``write_valid``, ``write_word`` is ``{tag, OP_WRITE, key, line}`` of
  slot ``out_slot``;
* a retry notice carries the tag of slot ``notice_pick``;
* ``feed_state`` stays in ``FEED_GATHER`` for at most two cycles, so the line
  is offered by the third cycle after ``feed_start``. No staged beat can
  block it longer, because a staged write takes half 0 and half 1 in
  alternate cycles;
* ``feed_fetch`` is never high within two cycles of its last cycle, so the
  write-out word and a retry notice wait for the feed in at most one cycle
  in three.

The induction carries invariants of the order queue, the staged write, the
registered picks, the fed slot and ``meta_slot`` (listed in
``write_feed_miter.sv``). Each planted fault is searched for 15 cycles
against the properties alone, without the invariants, so each is caught by a
property.

.. code-block:: text

   unit-write-feed: mutant_start_select: outputs differ at step 17 (cycle 8), 2 s
   unit-write-feed: mutant_write_no_yield: outputs differ at step 25 (cycle 12), 96 s
   unit-write-feed: mutant_mac_pick: outputs differ at step 19 (cycle 9), 11 s
   unit-write-feed: mutant_notice_start: outputs differ at step 23 (cycle 11), 67 s
   unit-write-feed: mutant_serial_halves: outputs differ at step 19 (cycle 9), 3 s
   unit-write-feed: mutant_long_fetch: outputs differ at step 17 (cycle 8), 2 s
   unit-write-feed: feed_fetch: base case holds for 20 steps, 83 s
   unit-write-feed: feed_fetch: induction step holds at depth 4, 119 s
   PASS unit-write-feed (proved by induction, 6 mutants caught)

============================ ================================================================ ==========
Planted fault                What it changes                                                  Caught at
============================ ================================================================ ==========
``mutant_start_select``      the shared read selects ``feed_pick`` under ``feed_start``, the  cycle 8
                             line still loads under ``feed_fetch``
``mutant_write_no_yield``    ``write_valid`` no longer yields to ``feed_fetch``               cycle 12
``mutant_mac_pick``          the MAC register file reads at ``feed_pick``                     cycle 9
``mutant_notice_start``      the retry notice yields to ``feed_start``                        cycle 11
``mutant_serial_halves``     the feed reads half 1 only after half 0                          cycle 9
``mutant_long_fetch``        ``feed_fetch`` stays set while both halves are still needed      cycle 8
============================ ================================================================ ==========

The target took 501 s. A first base case of 30 steps did not end within its
900 s limit, while 16 steps took 4.5 s and each further cycle about four
times as long as the one before, so the base case was set to 20 steps.

Not proved
----------

The feed proof assumes what the request check and the MAC engine guarantee:
a write is allocated only a free slot, a resend refills or drops only its own
waiting slot, only an allocated or refilled write stores its beats, an order
is pushed only with room, and a result comes only for a slot under check.
These rules are not proved here. ``test_enable`` is held low. The contents
of ``line_half0`` and ``line_half1`` are not checked, since the half
memories are cut. The yield to the feed is bounded, but a retry notice also
waits for the write-out, and that wait is not proved bounded here. No check
compares the held-back word or notice with the parent's timing. The
global-route figures above come from the slice of commit e76babc (record:
Slice at global route with RTL changes 19 to 22).

Second form
-----------

At global route of commit 4bcbb02, ``line_slot`` behind the feed's clock
gate launched the 64-way read about 100 ps after the flops that capture it
(record: Slice layout with the write buffer feed fetch). Commit 97aad1a loads
``line_slot`` on the free clock under ``feed_start`` and removes the feed's
gate, so every register keeps its value in every cycle. On that commit
``make unit-write-feed`` passed again (base case 20 steps in 92 s, induction
step at depth 4 in 177 s, six planted faults caught), and ``make bench``
passed all 13 runs in 29.1 s with every figure as before, as it had on
4bcbb02 (26.1 s).
