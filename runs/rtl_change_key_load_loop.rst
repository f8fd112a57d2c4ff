RTL change: key load loop
=========================

This is the twenty-first change since the RTL freeze. It touches
``rtl/request_check.sv``, ``rtl/config_sink.sv`` and ``rtl/response_merge.sv``
in the slice.

Cause
-----

A key load for key K could stay pending for good while the sender resent the
retried requests of K promptly. In a slice at ROUNDS 8, with both link and
fabric ports ready, one read of key 1 was out at the fabric when the load of
key 2 was commanded, and eight reads of key 2 followed, each resent in the
cycle after its retry notice was taken. ``cfg_busy`` stayed high and the
key-1 read's first beat waited at ``fabric_rsp`` with the ready low. Two
loops held the load, and either alone was enough:

* ``key_in_pipe`` ORed every valid stage whose key matched ``load_key``,
  whatever the cycle in which its request was taken. One of the resent
  requests was in stages 1 to 4 in nearly every cycle.
* ``response_merge`` held ``fabric_rsp_ready`` low while any local response
  waited, with no bound. The retry notices of those same requests kept one
  waiting in nearly every cycle, so the read that the load counted
  (``reads_key``) never returned.

The other conditions were checked for the same kind of loop. A request of K
taken while the load is pending is retried and never reaches a slot, the
tracker or the MAC engine, except a resend into a waiting slot, which the
rule counts. A range commit waits only for work of the old epoch, which
requests taken after it never add, and for the old reads (``reads_old``),
which return through the same merge and so needed the same bound.

Fix
---

Each request stage carries a mark. A request entering stage 1 is marked
unless a load was pending in the cycle in which it was taken, the load
command marks every stage, and the marks move with the stage valids.
``key_in_pipe`` ORs only marked stages. The marks are read only with their
valids and have no reset.

The merge counts the cycles in which a fabric beat waits on the port
(``wait_count``, three bits) and marks the beat due after seven
(``fabric_due``). A due beat passes the local responses in the ready term for
a high ``port_ready``. Both next values are formed from registers, and
``fabric_rsp_valid`` only gates them, so the port valid and the port ready
still only select at the ready flop. With ``link_rsp_ready`` high, a beat is
taken no later than the ninth cycle in which it is offered. The change adds
eight flops.

Checks
------

A scratch testbench at the slice ports (not committed) repeated the case
above at ROUNDS 8, with a fabric that answers each read 60 cycles after it
leaves, for 1, 2, 4, 8 and 12 reads of key 2 and resend delays of 0 to 8
cycles, 3,000 cycles each:

========================================= ================= =================
Result                                    Before (9853934)  After
========================================= ================= =================
cases with the load still pending         15 of 45          0 of 45
eight reads, resend delay 0: retries      2,993             65
eight reads, resend delay 0: busy falls   never             cycle 137
eight reads, delay 0: key-1 beats on      never             2 cycles after
``link_rsp``                                                the handshake
latest fall of ``cfg_busy`` where it fell 145               137
========================================= ================= =================

Before the change, resend delays of 0 and 1 held the key-1 read at the
fabric, and a delay of 4 let it return but left the load pending, which is
the pipeline loop alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make unit-merge-wait`` (new)
     - pass, proved by induction at depth 10, base case 30 cycles, 2 of 2
       mutants caught
   * - ``make unit-merge-ready``
     - pass, 12 cycles, 3 of 3 mutants caught
   * - ``make unit-fabric-stage``
     - pass, proved by induction, 2 of 2 mutants caught
   * - ``make bench`` with the documented reset edges (scratch copy)
     - 13 of 13 pass, figures unchanged

``make unit-merge-wait`` holds the link port and the output stage ready,
pushes local notices only with room and proves that no beat waits a ninth
cycle and that every beat taken leaves the merge by cycle 2 after its
handshake, so it is offered on ``link_rsp`` by cycle 3. Its induction carries
the match of the wait count and the due flag to the cycles waited, and the
merge's owner to the queues it serves. A planted fault that leaves the due
beat out of the ready term fails at cycle 9, and one that serves local
responses ahead of fabric beats already taken fails at cycle 4.

.. code-block:: text

   unit-merge-wait: mutant_due_ignored: ports or register match differ at step 19 (cycle 9), 1 s
   unit-merge-wait: mutant_local_first: ports or register match differ at step 9 (cycle 4), 1 s
   unit-merge-wait: bounded_wait: base case holds for 60 steps, 1 s
   unit-merge-wait: bounded_wait: induction step holds at depth 10, 1 s
   PASS unit-merge-wait (proved by induction, 2 mutants caught)

``make unit-merge-ready``, ``make unit-fabric-stage`` and
``make unit-link-response`` compare the merge with commits before this
change, which had no bound. Their miters now withdraw a fabric beat after six
cycles without a handshake, so that no beat becomes due, and tie
``port_reset`` to the unit's reset. ``make unit-merge-ready`` has a new
planted fault, a beat due after one cycle, caught at cycle 3, and its other
two faults were moved to the new text of the kept terms.
``make unit-request-gate`` ties ``load_start`` low and checks that the new
``key_in_pipe`` never reports a stage that the reference does not. It does
not check the marks themselves.

Open items
----------

No testbench run of this case is committed. The bench runs for it are
written separately from the documents. The change has not been synthesized,
so the depth of the new next-state logic and the fabric valid's path to the
ready flop are not measured. A due beat taken while a local read response is
between its beats leaves on ``link_rsp`` in cycle 3 after its handshake. The
proof covers that case, but no bench run measures it.
