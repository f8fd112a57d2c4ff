RTL change: port reset
======================

This is the twenty-second change since the RTL freeze. It touches
``rtl/reset_sync.sv`` and the slice units whose flops drive a valid or ready
port, and it wires the new output at the top.

Cause
-----

The interface lets a guard port take a transfer from the fourth ``guard_clk``
edge after a reset ends, and the guard logic enters reset three edges after
``guard_rst_n`` falls. Since the seventeenth change the slice's internal reset
comes from the copy rank, three edges after the port on assertion and on
release. The port flops (``link_req_ready`` and its two copies in
``request_check``, ``link_wr_ready``, ``link_rsp_valid``, ``fabric_req_valid``,
``fabric_wr_valid``, ``fabric_rsp_ready`` and the error queue count behind
``err_valid``) took their synchronous reset from their unit's copy, so each
changed one edge after the internal reset. With ``link_req_valid`` held high
on an idle slice, the request on edge 4 after the fall was taken while
``s1_valid`` was cleared on the same edge, so it was never answered. After the
release ``link_req_ready`` rose after edge 4 and the first request was taken
on edge 5.

Fix
---

``reset_sync`` gives ``port_reset``, the second stage, or the port in test
mode. Every flop listed above, and the output register's clock gate, takes it
in place of the unit's copy. In ``response_merge`` and ``write_buffer`` the
kept ready terms use ``!port_reset``, so the ready's next value is already
high on the release edge. The copies still load the second stage, and the
first stage still feeds only the second. The top's guard ports are the
slices' own, so the top only leaves the new output of its two synchronizers
open. No flop is added.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench`` (bench of the main branch, ``GUARD_READY_EDGE`` 5)
     - 13 of 13 runs fail, only on checks that pin the old edge
   * - ``make bench`` on a scratch copy of the testbench with
       ``GUARD_READY_EDGE`` 4, from which the ``reset_min`` expectations follow
     - 13 of 13 pass
   * - ``make unit-reset-copies``
     - pass, 10 cycles, 4 of 4 mutants caught
   * - ``signoff run signoff/guard_slice.toml --only design,bench -j 4``
     - design 14 of 14, bench 0 of 12 (old edge), SIGNOFF FAIL
   * - ``signoff run signoff/guard_top.toml --only design,bench -j 4``
     - design 14 of 14, bench 0 of 12 (old edge), SIGNOFF FAIL

Every failing run of the main-branch bench fails on these checks and no
other:

.. code-block:: text

   BENCH FAIL guard reset: a slice is ready 4 edges after the release (link_req_ready ff link_wr_ready 00) (guard cycle 23, test workload)
   BENCH FAIL reset_min: fall -4 edges after the request: slice 0 took the write request never, expected edge 4 after the fall
   BENCH FAIL reset_min: release after the fall -1 edges after the request: slice 0 took the write request at edge 4, expected edge 5 after the release

``guard reset`` fails once at each guard reset of every run (one in most
runs, three in ``reset_guard``, 31 in ``reset_min``), and ``reset_min`` adds
128 edge checks of its write sweep. The scratch copy of the testbench sets
these expectations to the documented edges and is not committed.

``make unit-reset-copies`` now also compares ``port_reset`` with the second
stage of the reference file from the second edge. A planted fault that takes
it from the copy rank is caught at cycle 1.

The other unit comparisons read a changed module, so their miters now tie
``port_reset`` to the unit's reset and show that the change moves only the
reset of the port flops. Their planted faults on the write buffer's ready
terms follow the new ``!port_reset`` text.

======================== ===================================================
Unit target              Result
======================== ===================================================
``unit-reset-copies``    pass, 10 cycles, 4 of 4 planted faults caught
``unit-request-gate``    pass, 12 cycles, 2 of 2 caught (1,395 s)
``unit-link-response``   pass, 14 cycles, 2 of 2 caught (615 s)
``unit-merge-ready``     pass, 12 cycles, 3 of 3 caught
``unit-fabric-stage``    pass, proved by induction, 2 of 2 caught
``unit-error-input``     pass, 24 cycles, 2 of 2 caught
``unit-fabric-egress``   pass, proved by induction, 3 of 3 caught
``unit-egress-offer``    pass, 12 cycles, 1 of 1 caught
``unit-write-reads``     pass, proved by induction, 1 of 1 caught
``unit-write-selects``   pass, proved by induction, 3 of 3 caught
======================== ===================================================

============================================== ============ ============
Figure                                         Before       After
============================================== ============ ============
last edge a request is taken after the fall    4            3
first edge a request is taken after the rise   5            4
read request latency, cycles                   5            5
read response latency, cycles                  2            2
request interval, cycles                       1.00         1.00
line check cycles (workload)                   72.00        72.00
============================================== ============ ============

Open items
----------

The change has not been synthesized or placed. ``port_reset`` loads about
ten flops and the D logic of two kept ready terms beside the second stage,
which sits with the copies. The crossings check needs a routed slice and was
not run. ``err_valid`` is still decoded from the count, as before, and is
not a flop output.
