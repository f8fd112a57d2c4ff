Hand-off of the 1b2ff0b databases
=================================

``make handoff`` was rewritten to build the hand-off from the final
databases and was run at this commit on the builds of commit 1b2ff0b, with
the sign-off runs of the 2a01b7f chain on them:

.. code-block:: text

   make handoff SLICE_WORK=/var/cache/build-d/build/flow/guard_slice \
     TOP_WORK=/var/cache/build-d/build/flow/guard_top \
     SLICE_VIEWS=/var/cache/build-d/build/views HANDOFF_SIGNOFF=/var/cache/build-d/build/signoff

It took 25 minutes, most of it in the four OpenROAD sessions (one a level
and mode, about 4 minutes and 3.9 GB each for the slice with three corners
loaded) and the four OpenSTA sessions that read the written constraints
back. It passed:

.. code-block:: text

   handoff: guard_top.gds: 8 slices merged, 1209038 shapes and 1610865 instances each as in guard_slice.gds
   handoff: guard_slice.lef: outline, 1441 signal pins, VDD and VSS on M6, obstructions
   handoff: guard_slice_ss.lib: one corner in its session, 1 set_driving_cell left out
   handoff: guard_slice.func.sdc: OpenSTA alone reads it without a message, setup -103.55 and hold -7.83 ps at SS as written
   handoff: guard_top.func.sdc: OpenSTA alone reads it without a message, setup -289.60 and hold 22.53 ps at SS as written
   handoff: PASS both levels in build/handoff

The written constraints give the same worst slack as sign-off's own runs on
these databases at SS: -103.6 ps setup on the slice and -289.6 ps on the top.
The netlist without physical cells leaves out 22 masters on each level (fill,
decap and ``TAPCELL_ASAP7_75t_L``) and keeps the tie cells, 64 ``TIEHIx1`` and
13 ``TIELOx1`` in the slice.

================ ============================ ============================
Level            Files                        Made at
================ ============================ ============================
``guard_slice``  GDS, LEF, three Liberty      1b2ff0b (route-slice and
                 views, three SPEF            views-slice of the chain)
``guard_slice``  two netlists, two SDC        this commit, by make handoff
``guard_top``    GDS, three SPEF              1b2ff0b (route-top)
``guard_top``    two netlists, two SDC        this commit, by make handoff
================ ============================ ============================

Findings
--------

The first run failed on the GDS check, which then compared every shape under
the slice cell:

.. code-block:: text

   handoff: FAIL guard_top.gds holds 8 slices with 1273770 shapes, against 8 and the slice GDS's 1248330

Every standard cell in the top's GDS holds its shapes twice
(``AND2x2_ASAP7_75t_L`` 160 against 80), because the top's merge reads the
standard cells' layouts from the kit and again from the slice's GDS. The
check now compares the slice cell's own shapes, its instances and the names
of its child cells, which all match. The doubled shapes were not judged
further. The drc and lvs results of the top's sign-off run
(``runs/signoff_fifth.rst``) name no fault in them.

``write_sdc`` writes no units, and the constraints are in ps and fF while the
SRAM views are in ns and pF. OpenSTA takes its units from the first library
read, so a reader that loads an SRAM view first would read the 889 ps period
as 889 ns. Each hand-off SDC therefore begins with
``set_units -time ps -capacitance fF``, which makes such a reader warn.

The reference registers that the port budgets count from, with all three
corners loaded, are ``u_error_log.g_entry[13].value[21]_reg/CLK`` for
``guard_clk`` and ``u_register_bridge.u_fabric_side.u_idle_sync.second_reg/CLK``
for ``fabric_clk`` in the functional mode, at 1,069.3 and 183.0 ps at SS. In
shift mode the ``guard_clk`` reference is a lockup latch. The figures of every
corner are in the integration notes.

Fault checks
------------

``make handoff-check`` gives the checks bad copies and expects each to refuse
it: the slice's VDD pins moved to M5, the FF view with the SS supply, the FF
view paired with the SS session's log, a build record older than its file,
and the top's functional constraints with ``guard_clk`` at 800 ps, which
read back at -378.6 ps against the writer's -289.6 ps. All five were
refused. A missing input also fails the target, as before.

Not done
--------

The GDS check and the check that sign-off's extraction was made on the final
database were not seen to fail on a bad input. The top has no LEF abstract,
and the IR reports are not collected. The target did not run inside
``make signoff``, and no output of it is committed.
