Unit proofs of three RTL changes
================================

Three of the slice's own port comparisons of RTL changes did not decide.
``make unit-fabric-egress`` compares the egress queue with its file before
the sixth slice change (commit b3ac0e5), ``make unit-write-selects`` the write
buffer of RTL change 18 with commit 734cb9d, and ``make unit-fabric-stage``
the staged response merge with the frozen one (commit 91a6660). Each was a
bounded search by ABC's ``bmc3`` on a miter of both copies, and each ran out
of time before its bound.

Cause
-----

A bounded search must unroll every cycle up to its bound, and none of these
miters gives the solver a register of one copy that it can tie to a register
of the other.

* In the egress queue the new read pointer runs ahead of the frozen one by
  the number of reads sent straight to the register. The two queues hold the
  same requests in rotated slots, so the search carries six 64-bit slots of
  each copy under every pointer offset (3,112 latches, 21,834 AND nodes).
  ``bmc3`` reached 18 of its 24 cycles in the hour, and ``scorr`` found
  almost no matching latches (3,112 to 3,071) before ``pdr``.
* The write buffer miter maps both copies' two 64x256 SRAMs and the 64x64
  register file to flops, which gives 162,698 latches and 802,773 AND nodes.
  Most of the model is memory words that no output reads within a few cycles.
* The staged merge writes a fabric entry one cycle after the frozen merge
  does, so its entries lag the frozen ones while ``stage_write`` is set. The
  search over 42 steps of 2,893 latches, with 256-bit beats, ran past its
  2,400 s limit.

Method
------

Each miter now also forms ``state_differs``, a register match between the
two copies written with hierarchical references, and its harness flags a
break in it as ``unmatched``. The proof is a k-induction in ABC on one output,
the port difference or the broken match:

* base case, ``bmc3`` for 12 solver steps (6 cycles) from reset;
* induction step, ``ind -F 6``, which shows that no run of up to six steps
  that keeps the match and the ports equal can reach a step that breaks them.

The step depth that ``ind`` reports is at most six, below the twelve steps of
the base case, so the two together hold for every reachable state. The bounded
searches of the existing planted faults run as before on the port output
alone, and each check runs one new planted fault through the proof.

.. list-table::
   :header-rows: 1

   * - Check
     - Register match
   * - ``fabric-egress``
     - counts, ``write_first`` and the request valid equal, the request word
       equal while valid, pointers below six, and the queued entries equal in
       order from each copy's read pointer up to the count
   * - ``write-selects``
     - every register equal to its namesake, the order read pointer below
       six, and the memory pins equal: enables always, addresses where
       enabled, write data where written
   * - ``fabric-stage``
     - control registers and local entries equal, a fabric entry equal to
       the staged beat while its ``stage_write`` bit is set and to the new
       entry otherwise, and the head selects formed from the owner, the read
       pointer and ``stage_write``; not compared while reset is asserted,
       because the first reset edge writes local entries picked by each
       copy's arbitrary start pointers

The match is an invariant of the proof, not an assumption. If it were wrong
the base case or the step would fail, and the check with it.

In the write buffer proof both copies' memory models are cut out, and the
read data of each old memory is wired to that of the new one, which is a free
input. This miter is still equivalent to the full one. A memory's read data
at an edge depends only on its contents and on its pins before that edge.
Both copies start with the same contents, and the proof shows that their
pins are equal at every step while the read data have been equal so far, so
by induction over the edges the read data are equal at every step. A free
input covers every value that a memory can return. The memory declarations
without a body are in ``tests/unit/memory_ports.sv``. The bounded searches
of the existing faults use the cut model as well, because the build with the
memories mapped grew past the script's 2.5 GB stop.

Results
-------

``make unit-fabric-stage`` and ``make unit-fabric-egress`` were run on this
branch, each with one solver thread and another job of the same kind beside
it. The write buffer figures come from trial runs by hand on the same miter.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make unit-fabric-stage``
     - bounded, 21 cycles, undecided within 2,400 s
     - PASS, proved by induction at depth 5, 2 mutants caught, 63 s in all
   * - ``make unit-fabric-egress``
     - bounded, 24 cycles, undecided after 18 cycles at 3,540 s, FAIL
     - PASS, proved by induction at depth 3, 3 mutants caught, 8 min 20 s in
       all (423 s in the step)
   * - ``make unit-write-selects``
     - bounded, 12 cycles, not run to its end
     - the match holds in the base case, the step is undecided at depth 6
       (trial by hand), FAIL

.. code-block:: text

   unit-fabric-stage: mutant: outputs differ at step 7 (cycle 3), 0 s
   unit-fabric-stage: mutant_reset_unwritten: ports or register match differ at step 4 (cycle 2), 1 s
   unit-fabric-stage: staged: base case holds for 12 steps, 11 s
   unit-fabric-stage: staged: induction step holds at depth 5, 39 s
   PASS unit-fabric-stage (proved by induction, 2 mutants caught)
   unit-fabric-egress: mutant_straight_unwritten: ports or register match differ at step 7 (cycle 3), 3 s
   unit-fabric-egress: slot_data: base case holds for 12 steps, 46 s
   unit-fabric-egress: slot_data: induction step holds at depth 3, 423 s
   PASS unit-fabric-egress (proved by induction, 3 mutants caught)

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Method
     - Result
   * - ``fabric-stage``
     - head never reads the stage
     - search, 42 steps
     - differ at cycle 3
   * - ``fabric-stage``
     - ``stage_write`` resets to zero
     - proof
     - base case breaks at step 4 (cycle 2)
   * - ``fabric-egress``
     - read pointer moves on pops only
     - search, 48 steps
     - differ at cycle 3
   * - ``fabric-egress``
     - read sent straight to the register stays counted
     - search, 48 steps
     - differ at cycle 2
   * - ``fabric-egress``
     - a read sent straight to the register is not written to its slot
     - proof
     - base case breaks at step 7 (cycle 3)
   * - ``write-selects``
     - port ready pops at the first beat, ``wait_select`` without reset, and
       the port ready without a beat ignoring a push (proof)
     - search and proof, memory models cut
     - the first differs at cycle 3 on the cut model (6 s), as it did on
       the mapped one; the run was stopped after it, so the other two have
       no result

Not run or not decided
----------------------

The write buffer is not decided. On its miter with the memories cut
(12,926 latches and 153,265 AND nodes, against 162,698 and 802,773 with the
memories mapped), the base case held for 10 steps by hand, and the induction
step found a counterexample at every depth up to six:

.. code-block:: text

   Frame    5 : PI =15267. PO =12927. AIG =153271. Var = 397574. Clau =1438027. Conf =  28984. Time =   177.72 sec
   Completed 6 iterations.
   Networks are UNDECIDED.  Time =   479.09 sec

With the order read pointer added to the match (a read past the six entries
is undefined, and each copy got a value of its own) the result stayed the
same. ABC's ``&scorr`` merged the cut miter from 12,926 to 6,534 latches, and
``ind -F 6`` on the result was undecided too, after 25 s. On the model with
the memories mapped, ``&scorr`` kept 157,551 of 162,698 latches. The
counterexample to induction was not read out, because ``ind -x`` stopped on
an internal assertion, so the part of the state that the match leaves free is
not known. The check fails as before. Its first build with the memories
mapped grew past the script's 2.5 GB stop, so its searches now use the cut
model too, and the target was stopped after its first fault, so the second existing
fault and the new one have no result with it.

The proofs hold ``test_enable`` low, as the searches did. ABC's ``pdr`` on the
egress miter with its match was tried by hand and was undecided at 840 s
(frame 5), so ``ind`` is used. None of the checks is in CI.

Write buffer proof
------------------

The counterexample to the write buffer's induction step was read with
``yosys-smtbmc`` (Yices) on the same miter, built at word level from a
scratch copy of the harness that asserts that no output fails, with the step
set to two solver steps. It
starts from a state in which every matched register of the two copies is
equal, the order count is seven, and a decided write is pushed while no beat
pops. No state was left out of the match. The two files differ there.

.. code-block:: text

   ##   0:03:03  Trying induction in step 0..
   ##   0:03:04  Temporal induction failed!
   ##   0:03:04  Assert failed in write_selects_harness: harness_assert.sv:162.13-162.29

The old file loads ``link_wr_ready`` from the three-bit ``order_count_next``,
which wraps from eight to zero. The new file compares ``order_count +
3'(order_push) - 3'(beat_ready & beat)`` with the integer ``0``, so the sum is
formed at 32 bits and stays eight, and ``ready_waiting`` has the same form.
After a push at a count of seven the new port ready is high and the old one is
low. In the miter the decision inputs are free, so the state is reached from
reset. Six pushes fill the queue, a seventh made while ``order_free`` is zero
gives the count of seven, and the eighth sets the ports apart. A simulation of
both files in Verilator, with a push in each cycle after reset and no beat,
shows it:

.. code-block:: text

   push 6: order_free 0/0 link_wr_ready new 1 old 1
   push 7: order_free 7/7 link_wr_ready new 1 old 1
   push 8: order_free 6/6 link_wr_ready new 1 old 0

The 12-step base case and the 24-step searches end before the eighth push,
so neither saw it. In the slice the state is not reached, because the request
check raises its ready only with room in the order queue for every request in
flight (``order_free >= needed`` in ``ready_next``), so no write is pushed
while ``order_free`` is zero. RTL change 18 therefore keeps the function of
``link_wr_ready`` only under that rule, which this check assumes and does not
prove.

The miter now passes ``order_push`` to both copies only while the old copy's
``order_free`` is nonzero. The register match also breaks when the order
count is above six or when ``beat_ready`` differs from a nonzero count. Both
hold from reset under the rule, and without them the step could start from a
count of seven. With these changes the step of ``ind`` held at depth 2 on the
full model, but only after 1,253 s, past the step's 1,200 s limit. The step
of this check now runs ABC's ``&scorr`` before ``ind``. It merges the
registers and nodes that it proves equal by induction from the initial
state, so the model that ``ind`` sees is sequentially equivalent to the miter.
It took the model from 12,926 to 6,586 latches and from 153,284 to 77,339
AND nodes, and ``ind`` then held at depth 2 in 44 s by hand and in 59 s in
the target.

``make unit-write-selects`` was then run to its end on this branch, with one
solver thread and with the slice's detailed route running beside it:

.. code-block:: text

   unit-write-selects: mutant_first_beat_pop: outputs differ at step 7 (cycle 3), 3 s
   unit-write-selects: mutant_wait_reset: outputs differ at step 13 (cycle 6), 1212 s
   unit-write-selects: mutant_push_ignored: ports or register match differ at step 5 (cycle 2), 2 s
   unit-write-selects: late_selects: base case holds for 12 steps, 421 s
   unit-write-selects: late_selects: induction step holds at depth 2, 59 s
   PASS unit-write-selects (proved by induction, 3 mutants caught)

.. code-block:: text

   Frame    1 : PI = 7817. PO = 6071. AIG =75575. Var =  61273. Clau = 201997. Conf = 223029. Time =    49.64 sec
   Completed 2 iterations.
   Networks are equivalent.  Time =    49.88 sec

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - order push into the miter
     - free
     - only while ``order_free`` is nonzero
   * - register match
     - every register, the memory pins, the order read pointer below six
     - the same, with the order count at most six and ``beat_ready`` equal
       to a nonzero count
   * - induction step
     - ``ind -F 6``, a counterexample at every depth, undecided in 479 s
     - ``&scorr``, then ``ind -F 6``, holds at depth 2 in 59 s
   * - ``make unit-write-selects``
     - stopped after its first fault, FAIL
     - PASS, 3 mutants caught, 31 min 33 s in all, largest process 850 MB

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Method
     - Result
   * - ``ready_taking`` pops at the first beat
     - search, 24 steps
     - differ at cycle 3, 3 s
   * - ``wait_select`` without reset
     - search, 24 steps
     - differ at cycle 6, 1,212 s
   * - ``ready_waiting`` ignores a push in the same cycle
     - proof
     - base case breaks at step 5 (cycle 2), 2 s

Most of the time is the search for the ``wait_select`` fault. With every flop
at zero a slot must be passed, picked, sent and granted before a reset can
meet ``OUT_WAIT``, so the fault shows only at cycle 6, and the frames before
it took the solver 1,212 s.

The rule that no write is pushed into a full order queue is taken from the
request check and is not proved here, and no slice-level check of it was run.
Without the rule the two files differ, as shown above. The proof still holds
``test_enable`` low. The other two proofs in this record were not run again,
and none of the checks is in CI.
