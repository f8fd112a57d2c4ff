RTL changes: round-robin picks and key schedule selects
=======================================================

Three slice commits follow c54e7a2. The twenty-fourth RTL change (bf3657e)
loads ``meta_slot`` with ``feed_pick`` under ``feed_start``, so the write
buffer's 64-way metadata read takes its index from a flop alone. Commit
9113808 makes the write buffer's feed, write-out and retry notices and the
tracker's releases pick round robin. The twenty-fifth change (e4a43f9)
registers the key schedule's word rotation as one-hot selects from the
engine's next pass count. The specification's list of RTL changes gives
their reasons. This record covers the unit proofs run on them.

Every check ran from ``make`` in the branch, one solver thread each and at
most four at once, with the memory limit of ``tests/unit/change_equivalence.py``.

======================== =============================== ============================= ======== ===========
Check                    Design against reference        Result                        Faults   Time
======================== =============================== ============================= ======== ===========
``unit-write-feed``      e4a43f9, properties only        PASS, base 20 steps, depth 4  6 of 6   11 min 54 s
``unit-write-turns``     worktree, properties only       PASS, base 20 steps, depth 3  2 of 2   1 min 32 s
``unit-write-selects``   bf3657e against 734cb9d         PASS, base 12 steps, depth 3  3 of 3   14 min 7 s
``unit-write-reads``     bf3657e against f9733ef         PASS, base 12 steps, depth 3  1 of 1   6 min 15 s
``unit-mac-select``      9113808 against f9733ef         PASS, base 12 steps, depth 2  2 of 2   2 min 6 s
``unit-mac-schedule``    worktree against 9113808        PASS, base 30 steps, depth 2  3 of 3   4 min 53 s
======================== =============================== ============================= ======== ===========

The table gives each check's first passing run. All six were run again
together on commit 50d6e24, which holds every check file of this record,
with the same verdicts, depths and planted faults caught and, under the
heavier load, these times: ``unit-write-feed`` 15 min 30 s,
``unit-write-selects`` 15 min 28 s, ``unit-write-reads`` 8 min 5 s,
``unit-write-turns`` 1 min 35 s, ``unit-mac-select`` 2 min 49 s and
``unit-mac-schedule`` 6 min 12 s.

Engine feed with the new picks
------------------------------

``make unit-write-feed`` ran to the end on the file with both write buffer
changes, with its invariants unchanged. They tie each registered pick to a
slot in the state that its action takes, never to the lowest such slot, so
the round-robin picks keep them:

.. code-block:: text

   unit-write-feed: mutant_start_select: outputs differ at step 17 (cycle 8), 2 s
   unit-write-feed: mutant_write_no_yield: outputs differ at step 25 (cycle 12), 139 s
   unit-write-feed: mutant_mac_pick: outputs differ at step 19 (cycle 9), 7 s
   unit-write-feed: mutant_notice_start: outputs differ at step 23 (cycle 11), 69 s
   unit-write-feed: mutant_serial_halves: outputs differ at step 19 (cycle 9), 3 s
   unit-write-feed: mutant_long_fetch: outputs differ at step 17 (cycle 8), 2 s
   unit-write-feed: feed_fetch: base case holds for 20 steps, 126 s
   unit-write-feed: feed_fetch: induction step holds at depth 4, 204 s
   PASS unit-write-feed (proved by induction, 6 mutants caught)

The run printed the old description of the first planted fault, which said
that the index loads a cycle early. The fault keeps ``meta_slot`` in the
``feed_start`` cycle, and the description now says so.

Bound on passes
---------------

``make unit-write-turns`` runs the write buffer alone under the request
check's rules of ``unit-write-feed``, with one watched slot chosen freely at
the start. A pass is a ``feed_start`` or ``out_start`` that takes another slot
while the watched one is ready for the feed or to leave. Every pass made while
the slot also waited in the cycle before must take a slot that comes before it
in round-robin order from the last slot taken (``line_slot``, ``out_slot``),
and the count of passes must never exceed 63. Only the first pass can jump
the slot, when it became ready after the pick was registered.

The first run held only these properties, and its induction step was
undecided after 2 s, because a free start state can hold any count and any
pick. Three invariants close it: a nonzero count means that the slot waited in
the last cycle, a pick registered while the slot waited comes no later than
it (for the feed while ``feed_state`` is idle, since ``line_slot`` changes
under ``feed_start``), and the count plus the slots still ahead of the watched
one is at most 63. The count clears when the watched slot is taken.

.. code-block:: text

   unit-write-turns: mutant_lowest_feed: outputs differ at step 18 (cycle 9), 1 s
   unit-write-turns: mutant_lowest_leave: outputs differ at step 29 (cycle 14), 17 s
   unit-write-turns: round_robin: base case holds for 20 steps, 3 s
   unit-write-turns: round_robin: induction step holds at depth 3, 6 s
   PASS unit-write-turns (proved by induction, 2 mutants caught)

The planted faults put the lowest-first pick back into ``feed_all`` and
``leave_all``. Both fail the order property. No bounded search reaches a
64th pass, so the count property rests on the induction alone.

Tracker releases
----------------

``make unit-tracker-turns`` proves the same two properties for the
tracker's releases, on ``rtl/line_tracker.sv`` as of 9113808 and alone.
Sign-off's mutant run had left a survivor there that the port-level
testbench cannot reach in a short run, bit 10 of ``write_first`` stuck at 1
in the ``above()`` mask that loads ``write_above``. It changes the order
only after a write release from entry 11 or above, so entries 0 to 10 must
be held first.

One watched entry is chosen freely at the start. A pass is a read grant or a
write release that takes another entry while the watched one is ready of
the same kind (``read_ready`` or ``write_ready``). Every release must take
exactly one ready entry, every pass must take an entry that comes before the
watched one in round-robin order from the entry that the same kind of
release took last, and the count of passes must never exceed 15 while the
entry stays ready. The miter records the last entry of each kind itself,
starting at entry 15, and does not read it from ``read_above`` or
``write_above``. The inputs are driven as the slice drives them: a read
grant comes only while ``read_valid`` is high, as in the egress queue, and
an allocation only while ``full`` is low, as in the request check. The
masks, the leaving slots, the request word and reset are free.

The induction holds two invariants: each mask flop holds exactly the entries
above the miter's last entry of its kind, and the passes so far plus the
entries still ahead of the watched one make at most 15. The pick is formed
in the cycle of the release from registers alone, so every pass is held to
the order, with no exception for an entry that became ready late.

.. code-block:: text

   unit-tracker-turns: mutant_lowest_read: outputs differ at step 9 (cycle 4), 1 s
   unit-tracker-turns: mutant_lowest_write: outputs differ at step 9 (cycle 4), 1 s
   unit-tracker-turns: mutant_write_above_bit10: outputs differ at step 31 (cycle 15), 2 s
   unit-tracker-turns: round_robin: base case holds for 20 steps, 1 s
   unit-tracker-turns: round_robin: induction step holds at depth 3, 1 s
   PASS unit-tracker-turns (proved by induction, 3 mutants caught)

The whole check took 21 s on db507cc, with no tool process above 110 MB.
The proof model has 2,950 latches and 19,213 AND gates.

The planted faults are the lowest-first read pick, the lowest-first write
pick and the surviving mutant. Each was also searched with only the order
terms or only the count terms left in the miter, by a local edit that was
not committed. Both properties fail all three faults on their own:

================================ =================== ===================
Planted fault                    Order, 44 steps     Count, 70 steps
================================ =================== ===================
lowest-first read pick           step 9 (cycle 4)    step 41 (cycle 20)
lowest-first write pick          step 9 (cycle 4)    step 41 (cycle 20)
``write_above`` bit 10 stuck     step 31 (cycle 15)  step 61 (cycle 30)
================================ =================== ===================

Unlike the write buffer's 64th pass, a 16th pass over a tracker entry lies
within a bounded search, so the count property is seen to fail on a fault
and does not rest on the induction alone. The check's own search keeps both
properties and stops at 44 steps.

Port comparisons at their own commit
------------------------------------

With the round-robin picks the write buffer sends write-outs and notices in
another order than its references, and the twenty-fifth change renames the
schedule's ports. ``unit-write-selects``, ``unit-write-reads`` and
``unit-mac-select`` therefore take their design from a named commit
(``design_commit`` in ``change_equivalence.py``, read with ``git show``), and
every assumption stays as it was. The write buffer checks take bf3657e, the
last file before the picks, and ``unit-mac-select`` takes 9113808, the last
before the twenty-fifth change. Its port declarations of the old schedule
moved to ``tests/unit/schedule_ports.sv``.

On bf3657e both write buffer checks first failed in the induction step:

.. code-block:: text

   unit-write-selects: late_selects: base case holds for 12 steps, 171 s
   unit-write-selects: late_selects: induction step undecided after 4 s, see .../late_selects/step.log
   FAIL unit-write-selects
   unit-write-reads: registered_slot: base case holds for 12 steps, 202 s
   unit-write-reads: registered_slot: induction step undecided after 64 s, see .../registered_slot/step.log
   FAIL unit-write-reads

Since 97aad1a, ``line_slot`` loads on the free clock under ``feed_start``
alone. The references load it behind the feed's clock gate, which opens in
every reset cycle, so they take ``feed_pick`` there. After a reset in
mid-traffic with a slot ready, the two copies hold different ``line_slot``
values while ``line_valid`` is low, which the register match and the port
comparison both flagged. A 22-step search from reset on the failing
``unit-write-reads`` model reaches it at step 15 (cycle 7), past the base
case's 12 steps. The same search on the model as changed below found no failure in
19 steps before its limit of 1,400 s. Neither check had been run since 97aad1a.

The miter now compares ``line_slot`` only under ``line_valid``, which
qualifies it at the port, and leaves it out of the register match. With
``line_ready`` held low ``line_valid`` never rises, so ``line_slot`` is not
compared at all. In its place the match holds ``feed_state`` idle, because
with the feed idle ``line_slot`` reaches nothing but its own port. With that
change both checks pass as in the table.

Key schedule
------------

``make unit-mac-schedule`` is new. It proves by induction that the MAC
engine and key schedule of the twenty-fifth change equal the pair at commit
9113808 at the engine's ports, at ROUNDS = 2. The reference copy of the
engine instantiates the reference copy of the schedule. As in
``unit-mac-select``, both copies' key SRAM, rounds and adders are cut out,
the old copy reads the new copy's outputs, and the inputs of every cut block
are compared at every step. The schedules stay in apart from their adders.
Every register is matched with its namesake, and each new select register
with the one-hot form of the old combinational decode under ``enable``. The
match also holds the pass count of every valid block below its last pass,
because the old decode selects key word 0 for an index past the last subkey
and the new one selects nothing. With the rounds cut, the ports no longer
depend on the subkeys, so a wrong word shows only in the register match,
and the base case runs 15 cycles to reach subkey 1.

.. code-block:: text

   unit-mac-schedule: mutant_rotation_entry: ports or register match differ at step 15 (cycle 7), 17 s
   unit-mac-schedule: mutant_current_index: ports or register match differ at step 15 (cycle 7), 15 s
   unit-mac-schedule: mutant_enable_ignored: ports or register match differ at step 1 (cycle 0), 1 s
   unit-mac-schedule: registered_rotation: base case holds for 30 steps, 219 s
   unit-mac-schedule: registered_rotation: induction step holds at depth 2, 2 s
   PASS unit-mac-schedule (proved by induction, 3 mutants caught)

The planted faults take word 3 of subkey 1 from key word 0, form the index
from the current pass count, and load the selects while no subkey is due.
The last is caught by the select match in the first reset cycle, before any
held word differs.

Bench and MAC unit test
-----------------------

On the branch's RTL (e4a43f9, which this work leaves unchanged) ``make
bench`` passed all 13 runs in 35.3 s with the figures as before
(``line_check_cycles`` 72.00, request and response latency 5 and 2 cycles,
request interval 1.00), and ``make unit-mac`` passed at ROUNDS 2, 4 and 8
with 72, 36 and 18 cycles a line.

Not covered
-----------

* ``unit-mac-schedule`` and ``unit-mac-select`` prove ROUNDS = 2 only.
* Every proof starts with all flops at zero, so a flop without reset (the
  new select registers among them) is not checked from a random power-up
  state.
* The retry notices' round-robin pick has no unit proof.
* ``unit-tracker-turns`` bounds the passes over a ready entry, not the
  cycles that it waits. A ready read also waits for as long as the egress
  queue gives no grant.
* Synthesis and layout of these commits are not part of this record.
