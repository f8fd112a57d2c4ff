Top floorplan and power grid before the slice was placed
========================================================

The top's floorplan, bumps and grid were built first on a placeholder abstract
of the slice: a 100 x 200 um LEF with the slice's pins on M5 at the south and
north edges and VDD and VSS straps on M6, and a Liberty view with fixed
arcs (420 ps setup and clock-to-output at SS). The placeholder was written in
the build area only. These runs checked the scripts, not the design's timing.

Grid
----

The first ``make floorplan-top`` stopped in the grid check:

.. code-block:: text

   [ERROR PSM-0025] VDD does not contain any terminals

The top has no supply pins, because the bumps are its sources, so
``check_power_grid`` now runs with ``-dont_require_terminals`` and, before
placement, ``-floorplanning``. Without the second option it reported the
unplaced cells' pins as unconnected shapes.

The M9 straps then came out 0.8 um west of the bumps' feed points, because
pdngen measures ``-offset`` to the strap's centre, not to its edge. The
offsets were changed to centres, and M8 and M9 were extended to the die edge.
Before that, pdngen had trimmed each M9 strap at its last M8 crossing, which
left the top bump row's outer feed points beyond the strap's end.

A core equal to the die put the outer rails on its edge (PDN-0195, 7 vias
removed at each M5 crossing along y = 0). The core is now inset by 0.432 um
and 0.54 um.

============================================ ============ ============
Check on the placeholder                     First run    Final run
============================================ ============ ============
supply shapes over the keep-out and margin   0            0
``check_power_grid`` VDD and VSS             failed       passed
M9 VDD strap centre, bump column at x = 25   19.2 um      20.0 um
M8 VDD strap centre, first row               20.2 um      9.5 um
M7 VDD strap, offset in slices 0, 3 and 7    not equal    5.216 um
============================================ ============ ============

The keep-out check was seen to fail: with the blocked box moved to
(100, 100, 120, 120) it reported 46 supply shapes and stopped.

Placement
---------

The top's real RTL (7,599 instances after synthesis, eight of them slices)
was placed on the placeholder. Global placement took 16 minutes. The
placer's routability loop ran 12 rounds at a congestion of 1.04 from its wire
estimate and gave up:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A trial global route of the result found no overflow:

.. code-block:: text

   Total         14168275        839324            5.92%             0 /  0 /  0

so the top now places with ``GPL_ROUTABILITY_DRIVEN`` = 0.

The flow's constraints (``guard_top.sdc`` with ``scan_en`` and ``test_mode``
free) timed the test-mode broadcast at the guard clock: ``test_mode`` from the
west edge to ``u_slice6`` missed by 666 ps through 14 buffers, and
``test_mode`` to ``ahb_hreadyout`` by 528 ps. Both paths are constant in
functional mode and run at 10 ns in shift mode, so the top now places with the
functional constraints.

======================================== ====================== ==========================================
Figure (placeholder slice view)          Flow constraints       Func constraints [1]_
======================================== ====================== ==========================================
WNS (ps)                                 -695                   -194
worst path                               test_mode broadcast    ``err_valid`` to ``err_ready`` of slice 7
top cells after repair                   18,812
own cell area (um2)                      2,278
utilization of own area                  3.8%
global route overflow                    0
======================================== ====================== ==========================================

The slice arcs of the placeholder are not characterized, so none of these
slacks stands for the design. Hold, clock tree and detailed routing were not
run.

.. [1] the same placement, timed again with the functional constraints
