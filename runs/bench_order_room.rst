Bench: write order queue filled
===============================

Each slice's write buffer keeps every decided write in a six-entry order
queue (``WRITE_ORDER_DEPTH``) until its two beats arrive on ``link_wr``. The
request check raises ``link_req_ready`` only while ``order_free`` covers every
request that may still reach the decision. The proof of the write buffer
against commit 734cb9d in the record Unit proofs of three RTL changes
(``make unit-write-selects``) holds only while no write is pushed into a full
queue, and the specification's RTL freeze section says that this rule is
assumed and not proved.

The bench's ``order_room_check`` stops a run on such a push in any slice. With
it, all twelve runs passed, and so did a scratch copy of the RTL whose write
buffer reports one entry more room than it has:

.. code-block:: systemverilog

   assign order_free = 3'(WRITE_ORDER_DEPTH) - order_count + 3'd1;

No run filled a queue, because the sender model offers each write's beats
within a few cycles of its request. The check had never been seen to fail.

Order queue run
---------------

``test=order_full`` offers ten writes with good MACs on every slice, two to
each of five lines, while the sender holds back every write beat for 200
guard cycles. The hold is about twice the time from a write's beats to its
write done (100 cycles on slice 3), so a write answered or sent to the fabric
without its beats would be seen. The checker now also keeps each queue's
highest count since reset, and the run fails if a queue peaked at any other
count than six. After the release every write must get write done without
poison, the scoreboard checks each line's order at the fabric and on
``link_rsp``, and each line must read back its second write's data.

The interface document does not say what a slice shows at its ports while the
order queue is full. Its Write data section allows a beat to wait after its
request but gives no rule for the request channel. The run therefore checks
only that nothing is answered or leaves before its beats, and prints the
number of writes taken without checking it. On the RTL every slice takes six,
and the seventh request waits 199 cycles on slice 3, until the first write's
beats have been taken.

.. code-block:: text

   order_full: slice 0 took 6 of 10 writes with the beats held, order queue peak 6
   ...
   order_full: slice 7 took 6 of 10 writes with the beats held, order queue peak 6
   error log: 0 entries held, 0 lost, 0 expected
   run order_full ended at guard cycle 1797, 0 failures
   BENCH PASS

The run ends at guard cycle 1,797, 1.6 us of simulated time, in 1.2 s. The
thirteen runs took 54.3 s together on the loaded machine.

Planted fault
-------------

The scratch copy was built with Verilator as a separate bench in the build
folder from a copy of ``rtl/`` with the change above and the committed
``tb/``. ``make bench`` on it fails the new run at slice 0's seventh write and
passes the other twelve with the same figures.

.. code-block:: text

   bench: test=order_full FAIL (.268830393 s): BENCH FAIL write order queue of u_slice0: push into a full queue (count 6) at 724.905 ns
   bench: 1 runs failed

The same copy was also run with the checker's stop taken out, in a second
scratch bench built from the bench of commit c9efa6a. Every slice then takes seven writes, and the port checks fail
on their own. After the release the seventh write, the second to its line,
gets a retry that no rule allows, and the two writes to the first line never
get write done.

.. code-block:: text

   BENCH FAIL slice 0 tag f line 1601 opcode 2: unexpected retry (guard cycle 1094, test order_full)
   BENCH FAIL slice 0 tag 0 line 1600: no final response in 1500 cycles (guard cycle 2502, test order_full)
   BENCH FAIL 46 checks failed

The run's own checks were seen to fail on a third scratch bench, with five
writes a slice and with slice 1's beats not held:

.. code-block:: text

   BENCH FAIL order_full: slice 0 write order queue peaked at 5 entries, expected 6 (guard cycle 1002, test order_full)
   BENCH FAIL order_full: slice 1 tag 61 line 1600 answered or sent to the fabric with its beats held (guard cycle 1002, test order_full)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bc76ce6)
     - After
   * - ``make bench`` on the RTL
     - 12 of 12
     - 13 of 13
   * - Figures (``line_check_cycles``, read request and response latency,
       ``request_interval_cycles``)
     - 72.00, 5, 2, 1.00
     - 72.00, 5, 2, 1.00
   * - ``make bench`` on the copy with ``order_free`` one too high
     - 12 of 12
     - 12 of 13, ``test=order_full`` fails
   * - Highest order count in ``test=order_full``
     - no such run
     - 6 on every slice

Not run
-------

Sign-off's function checks, including its bench and mutants checks, were not
run on the new bench, and the gate-level runs were not repeated. The rule is
now exercised in simulation but is still not proved, and the write buffer's
proof was not run again. The number of writes that a slice takes with a full
queue and the low ``link_req_ready`` are not checked, since no document gives
them.

Checker taken out
-----------------

Sign-off's design check refuses a bench that reaches inside the design
(``fail bench/inside: 32 places where the bench reaches inside the design:
tb/guard_tb.sv:154 dut.u_slice0 ...``), and its mutant check builds the bench
around the slice alone, where ``dut.u_slice0.u_write_buffer`` does not exist
(``the bench does not build``). ``order_room_check`` and the queue-peak check
of ``test=order_full`` were therefore taken out, and the run keeps only its
port checks. On the RTL all 13 runs pass with the figures unchanged
(line_check_cycles 72.00, read_request_latency_cycles 5,
read_response_latency_cycles 2, request_interval_cycles 1.00), in 40.6 s.
On the scratch copy with ``order_free`` one too high, ``test=order_full``
fails at the ports with 39 ``BENCH FAIL`` lines, the first being:

.. code-block:: text

   bench: test=order_full FAIL (9.254101410 s): BENCH FAIL slice 0 tag f line 1601 opcode 2: unexpected retry (guard cycle 1094, test order_full)

The rule is now exercised in simulation through its effect at the ports, and
is still not proved.
