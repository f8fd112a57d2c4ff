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
