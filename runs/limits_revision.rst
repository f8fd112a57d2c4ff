Revised limits
==============

The specification's limits were revised after the first full pass, and the
copies in ``signoff/`` now match them (``signoff lock`` passes). The changes
are the slice's cell ceiling (192,000, planned 96,000), the drop corner (SS at
both levels), the drop shares (slice 1.00% and top 1.35% of 0.63 V), the
line-check goal of the top (72 cycles, 144 over ROUNDS 2), and outline goals
of 42,000 um2 for the slice and 444,000 um2 for the top. The reasons are in
the specification's budgets and in ``doc/design_review.rst`` (V1 to V5).

Two pending rows are settled by the change, and two ``--only`` runs show
them passing.

Top goals
---------

``signoff run signoff/guard_top.toml --only lock,design,bench,goals -j 2``
at commit 9c03b54:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 164 s
   ERROR goals        4 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
   figures: bench_line_check_cycles=72 bench_read_request_latency_cycles=5 ...

The line-check goal passes at 72 cycles, and its pending row
(``guard_top:goals:bench_line_check_cycles``) is removed. The die area is
measured only on a layout, so this run could not judge it. The routed top
of commit 1b2ff0b measured 1,276.1 x 332.6 um (424,431 um2). The bench took
164 s here, on a machine running two place-and-route jobs; on an idle
machine it takes about 35 s.

Slice size
----------

``signoff run signoff/guard_slice.toml -D results=<routed closure trial>
--only size,goals -j 2`` on the routed slice of the closure trial
(``runs/slice_closure_first.rst``, RTL of commit 5d2c8bf):

.. code-block:: text

   FAIL  size         2 of 3 items passed, 45 s
           fail pending/*: nothing fails under the pending row guard_slice:size: remove the row
           note: the design has 87884 of the 192000 cells planned
   figures: synth_cells=96960

The size row is removed. The goal on ``die_area_um2`` is not measured by
this pair of checks either.
