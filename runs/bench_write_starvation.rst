Bench: write starvation under sustained load
============================================

The RTL at commit c54e7a2 passed every run of the bench, but under sustained
writes it let a write wait without bound. The MAC engine took the lowest ready
slot, and so did the write-out. Each write done freed a low slot, the next
write took it, and its line was ready again before the engine finished the
current one. The engine kept checking the few low slots while the other open
writes, all taken in the first 100 cycles, were never checked. The interface
answers every accepted write and leaves only the order across lines free, so
this is a fault. The RTL now picks round robin in the engine feed, the
write-out, the retry notices and the tracker's release, and the interface's
Throughput section gives the bound that follows.

Check
-----

``test=write_wait`` offers a request on every slice whenever fewer than 64
are open, each to a new line, with the write beats sent as soon as
``link_wr_ready`` allows. Slices 0 and 4 take writes with the fabric always
ready, slices 1 and 5 with ``fabric_wr_ready`` one cycle in 20, slices 2 and 6
one cycle in 35, and slices 3 and 7 take 80% reads with ``fabric_req_ready``
half the time. Every write on slices 0 and 4 must get write done within
64 x 72 + 20 = 4,628 cycles of its second beat, and on every slice at most 126
other writes may be answered between a write's second beat and its write done.
The oldest open write of each slice is checked in every cycle, so a starved
write fails the run during the load. The load lasts 7,000 cycles and the
slices are then drained, about 13,300 cycles in all. ``test=latency`` ends with
this round, because sign-off takes at most twelve runs.

At ``ROUNDS`` 2 a line is checked every 72 cycles. One ready cycle in 20 lets
writes leave faster than they are checked, so it tests the write-out little.
A first form of the round used one cycle in 40 and a load of 6,000 cycles. On
a copy of the round-robin RTL with the write-out put back to lowest first, it
saw at most 123 and 129 other writes answered on slices 2 and 6, and passed on
slice 2. With one cycle in 35 and 7,000 cycles the same copy fails on both.

Results
-------

On the RTL of c54e7a2 (``make bench``, ``test=latency``):

.. code-block:: text

   write_wait: 4000 cycles of load, writes answered by slice 55 53 38 55 55 54 44 55, oldest open write waiting 3985 3981 3979 3951 3985 3981 3981 3967 cycles
   BENCH FAIL write_wait: slice 0 tag b line 6d53368003 still open 4673 cycles after its second beat, bound 4672 (64 other writes answered) (guard cycle 6122, test latency)
   BENCH FAIL write_wait: slice 0 tag 57 line 454021501e still open after 127 other writes were answered since its second beat, bound 126 (9111 cycles) (guard cycle 10614, test latency)
   write_wait: slice 0 (writes, fabric ready): 161 writes answered, longest wait 11491 cycles, most other writes answered during a wait 159
   BENCH FAIL write_wait: slice 0: 61 writes waited more than 4672 cycles (guard cycle 14434, test latency)
   BENCH FAIL 40 checks failed

With the round-robin RTL merged into a scratch copy of the branch, the round passes:

.. code-block:: text

   write_wait: slice 0 (writes, fabric ready): 161 writes answered, longest wait 4601 cycles, most other writes answered during a wait 63
   write_wait: slice 2 (writes, fabric_wr_ready one cycle in 35): 155 writes answered, longest wait 5155 cycles, most other writes answered during a wait 63
   BENCH PASS

The first bound used 64 cycles of fixed latency (4,672 cycles) until the
interface gave its figure of 20. The lines above come from the first bound,
and the fault shows with either.

================================ ============ ================== ================== ===================
RTL and bench                    ``latency``  Slices 0 and 4,    Most other writes  ``make bench``
                                              longest wait       answered in a wait (13 runs)
================================ ============ ================== ================== ===================
c54e7a2, bench before            passes       not measured       not measured       28.0 s, 13 pass
c54e7a2, new round               40 fail      11,491 cycles      160                29.5 s, 12 pass
round robin merged, new round    passes       4,601 cycles       63                 40.5 s, 13 pass
copy, write-out lowest first     3 fail       4,601 cycles       153                not run
copy, engine feed lowest first   40 fail      11,491 cycles      159                not run
================================ ============ ================== ================== ===================

The two copies were scratch edits of the merged RTL, run with
``make bench-one TEST=write_wait`` only. The times of ``make bench`` were taken
while place-and-route jobs shared the machine, and the merged run met a load
average near 5, which made every run about a third slower than on the branch
(``workload`` 2.9 s against 1.9 s). The latency run grew from 0.24 s to about
3.1 s on the branch and 4.7 s in the loaded merged run.

``signoff run signoff/guard_top.toml --only design,bench -j 4`` on the branch
with the RTL of c54e7a2 gives ``SIGNOFF FAIL`` with design 14 of 14 and bench
15 of 16 items, the failure being ``run/test=latency`` at the time bound
(``slice 0 tag b line 6d53368003 still open 4629 cycles after its second
beat, bound 4628``), and ``rtl_simulation_s`` 21.5. With the round-robin RTL merged it gives
``SIGNOFF PARTIAL`` with design 14 of 14 and bench 16 of 16 items passed, the figures unchanged (line check 72 cycles,
read request latency 5, read response latency 2, request interval 1), and
``rtl_simulation_s`` 23.8, while sign-off's bench check allows 40 s.

``signoff run signoff/guard_slice.toml --only design,bench -j 4``, which
builds the same bench around the slice as its mutants check does, gives
``SIGNOFF PARTIAL`` on the merged RTL with design 14 of 14 and bench 15 of 15
items passed and ``rtl_simulation_s`` 21.9.

Not covered
-----------

No run loads the retry notices or the tracker's release long enough to show
one passed over without bound, so their round-robin picks are not checked.
The mutants, coverage and gate-level checks were not run with the new round.
