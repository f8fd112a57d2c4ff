Bench: key loads under prompt resends, and guard reset edges
=============================================================

Two faults of the RTL at commit 9853934 passed every run of the bench. A key
load could stay pending for good while the retried requests of its key were
resent at once, and the guard ports followed the internal reset one edge late.
The bench had been set to the late edge (``GUARD_READY_EDGE`` 5). This record
gives the checks that were added for both and what they showed before and
after the RTL mend of commit e76babc.

Key load loop
-------------

The interface's Key load section lets a load wait only for the requests of
its key taken before it became pending and for the reads then at the fabric.
On the old RTL the retried requests of the key, resent in the cycle after
their retry notice, kept counting as requests in the pipeline. Their retry
notices also kept a local response waiting, so ``fabric_rsp_ready`` stayed low
and the key 1 read that the load waited for never left the fabric. The mend
counts only the requests taken before the load became pending and gives a
fabric beat a bounded wait behind local responses.

``test=key_resend`` reloads key 2 in five rounds on every slice, with 1 to 12
reads or writes of key 2 a slice resent 0 to 20 cycles after each retry, sent
before or after the command, and a key 1 read held 60 cycles at the fabric on
chosen slices. A load still pending 300 cycles after the last event that may
hold it fails the round, and so does a fabric beat that waits more than 8
cycles with ``fabric_rsp_ready`` low. The bench then stops the resends, so the
load completes and the run ends instead of hanging. ``test=config`` ends with
the same rounds, because sign-off takes at most twelve runs and all twelve
were in use.

On the old RTL every round fails:

.. code-block:: text

   BENCH FAIL slice 0: fabric read beat of tag 0 has waited 9 cycles with fabric_rsp_ready low (guard cycle 760, test key_resend)
   BENCH FAIL key_resend: eight reads resent at once, a key 1 read at the fabric: key 2 load still pending 354 cycles after the command and 307 after the last event that may hold it, up to 46 retries of one request (guard cycle 1060, test key_resend)
   BENCH FAIL key_resend: writes after the command, a key 1 read at the fabric on odd slices: key 2 load still pending 1231 cycles after the command and 301 after the last event that may hold it, up to 150 retries of one request (guard cycle 3660, test key_resend)
   key_resend: longest fabric read wait with fabric_rsp_ready low 319 cycles
   BENCH FAIL 18 checks failed

With the mend merged into a scratch copy of the branch, it passes:

.. code-block:: text

   key_resend: eight reads resent at once, a key 1 read at the fabric: busy low 79 cycles after the command, 32 after the last event that may hold the load, up to 5 retries of one request
   key_resend: writes from before the command, a key 1 read at the fabric on slices 0 to 3: busy low 322 cycles after the command, 11 after the last event that may hold the load, up to 39 retries of one request
   key_resend: longest fabric read wait with fabric_rsp_ready low 8 cycles
   BENCH PASS

The longest fabric wait meets the bound of 8 cycles exactly. The load bound of
300 cycles has no figure in the documents and is a wide margin over the 32
cycles seen.

Guard reset edges
-----------------

``GUARD_READY_EDGE`` is 4 again. Every guard valid and ready output of every
slice must be low from the third edge after ``guard_rst_n`` falls to the third
edge after it rises, and ``link_req_ready`` and ``fabric_rsp_ready`` must be
high at the fourth edge after the release. The directed writes of
``test=reset_min`` must not be taken at the fourth edge after the fall, and the
next request must be taken at the fourth edge after the release. The fabric
domain's edges are unchanged.

On the old RTL every run fails at the power-up reset, ``reset_guard`` with 7
checks and ``reset_min`` with 217:

.. code-block:: text

   BENCH FAIL guard reset: a slice takes a transfer 4 edges after the fall (link_req_ready ff link_wr_ready 00 fabric_rsp_ready ff) (guard cycle ..., test reset_guard)
   BENCH FAIL guard reset: a slice is not ready 4 edges after the release (link_req_ready 00 fabric_rsp_ready 00) (guard cycle ..., test reset_guard)
   BENCH FAIL reset_min: fall -4 edges after the request: slice 0 took the write request at edge 4 after the fall, expected none (test reset_min)
   BENCH FAIL reset_min: release after the fall 1 edges after the request: slice 7 took the write request at edge 5, expected edge 4 after the release (test reset_min)

With the mend merged, every run passes.

Results
-------

The bench is now built at ``-O1``, as sign-off builds it, which cut the wall
time of ``make bench`` by about a third with no run changed.

====================================== ================ ================ ============== =====================
Bench and RTL                          Build            ``make bench``   Runs passed    Sign-off bench (s)
====================================== ================ ================ ============== =====================
before, old RTL                        ``-Os``          37.4 s           13 of 13       15.0
new checks, old RTL                    ``-Os``          41.2 s           0 of 13        not run
new checks, old RTL                    ``-O1``          26.6 s           0 of 13        16.1
new checks, mend merged                ``-O1``          26.1 s           13 of 13       16.8
====================================== ================ ================ ============== =====================

The sign-off column is the ``rtl_simulation_s`` figure of
``signoff run signoff/guard_top.toml --only design,bench``. On the old RTL it
gives ``SIGNOFF FAIL`` (design 14 of 14, bench 0 of 12 items, every run
failing first on the reset edge check). With the mend merged it gives
``SIGNOFF PARTIAL`` with design 14 of 14 and bench 16 of 16 items passed, and
the figures unchanged (``bench_line_check_cycles`` 72, read request latency
5, read response latency 2, request interval 1).

``signoff run signoff/guard_slice.toml --only design,bench``, which builds the
same bench around the slice as its mutants check does, gives ``SIGNOFF
PARTIAL`` on the merged RTL with design 14 of 14 and bench 15 of 15 items
passed.

The fabric wait bound of 8 cycles is the figure of the mended fabric side.
The interface document on this branch does not state it yet, and the bound
must follow it if the figure changes. The mutants, coverage and gate-level
checks were not run with the new bench.
