RTL change: slice scan chains in the top RTL
============================================

This change touches the frozen RTL (commit 91a6660), so it records its reason
as the specification's RTL freeze rule asks. It comes from the top's partial
sign-off run on the renamed routed copy, which failed these items:

.. code-block:: text

   FAIL  equiv        112 of 6072 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...
   FAIL  slack        output_setup/func/SS: -2.9074 ns, u_slice7_scan_lockup_10/Q to scan_out[10]
   FAIL  electrical   slew/func/SS: 296 pins over; worst place17287/A 1.336 ns (at most 0.32)

Cause
-----

The top RTL wired each slice's ``scan_out`` straight to the next slice's
``scan_in``. The stitching then cut those nets after global placement and put
a ``DLLx1`` lockup latch into each of them, so the 16 ``scan_in`` pins of
slices 1 to 7 (112 macro inputs) were driven by latches that the synthesized
netlist did not have. An ``[[inserted]]`` entry cannot cover them, because it
only matches ports of the top ("matches no port of the final netlist" for
``u_slice*/scan_in*``).

The chains through the slices end at the latches of ``u_slice7``, about
1.2 mm from their ``scan_out`` pins on the west edge. Functional mode timed
these paths at 889 ps, although the chains carry nothing there. The
electrical item also listed ``scan_in[17]`` meeting its first flop with no
buffer, which predates the stitching's port buffer on every scan input.

Fix
---

The chain wiring now lives in ``rtl/guard_top.sv``. Chain k enters
``u_slice0`` at ``scan_in[k]``, leaves every slice through a lockup latch on
``guard_clk`` and reaches ``scan_out[k]`` from the latch of ``u_slice7``. This
is the slice order of the earlier stitching, which never reordered the
slices. The latches sit in a new wrapper, ``rtl/scan_lockup.sv`` (one
instance of 16 latches per slice, ``u_slice0_scan_lockup`` to
``u_slice7_scan_lockup``), which synthesis maps to ``DLLx1_ASAP7_75t_L``. A
``keep`` on the wrapper's latch output names each latch after its instance
(``u_slice3_scan_lockup.held[7]_reg``). Without it, synthesis named them after
the top's chain net (``slice_chain[100]_reg``).

Each ``scan_out`` bit is now held low outside test mode. Chains 0 to 15 get
``test_mode ? chain : 0`` in the RTL, and the stitching puts an
``AND2x2_ASAP7_75t_L`` on the buffered ``test_mode`` net in front of the port
buffers of ``scan_out[16]`` and ``scan_out[17]``. The functional mode's case
analysis on ``test_mode`` then removes every path to ``scan_out``.

The flow changed with the RTL:

* ``flow/common/scan_stitch.tcl`` (top branch) inserts no latch any more. It
  checks that every slice ``scan_in`` pin is connected and that every slice
  ``scan_out`` pin reaches a lockup latch clocked from the slice's clock net,
  then stitches chains 16 and 17 as before and gates their outputs. The slice
  branch is unchanged.
* ``flow/common/scan_swap.tcl`` leaves latches of ``SCAN_LOCKUP_CELL`` alone.
  It refused every latch before, and the slice does not set that variable.
* ``flow/guard_top/config.mk`` lists ``scan_lockup`` among the top modules and
  adds ``SCAN_GATE_CELL`` and ``SCAN_TEST_PORT``.
* ``designs/guard_top.json`` lists ``rtl/scan_lockup.sv``.
* ``signoff/guard_top.toml`` allows the latches by their new names, and its
  ``[[inserted]]`` entry now names only the ports of chains 16 and 17, so that
  equivalence compares ``scan_out[15:0]``.
* ``tests/scan/scan_chains.py`` passes an ``AND2x*`` gate whose other input
  comes from ``test_mode`` and, at the top, fails a chain without one.

The first ``make place-top`` stopped in the stitching. Timing-driven global
placement had resized some latches, so the exact cell name no longer matched:

.. code-block:: text

   [ERROR FLW-0934] scan_stitch: u_slice0/scan_out[7] reaches no DLLx1_ASAP7_75t_L

The check now takes any drive strength and threshold of the latch. The placed
top holds 105 ``DLLx1_ASAP7_75t_L``, 16 ``DLLx3_ASAP7_75t_L`` and 7
``DLLx2_ASAP7_75t_R``.

What was run
------------

Everything ran from a copy of the changed tree with its results in
``build/topscan``. Synthesis (``make synth-top``) and ``make place-top`` used
the slice views in ``build/views`` and four threads. The top was not routed.

.. code-block:: text

   cells 7765, flops 3113, clock gates 58, macros 0, area 1412.3 um2
   scan_swap: 128 lockup latches (DLLx1_ASAP7_75t_L) left as they are
   scan_stitch: chains 0 to 15 pass 8 blocks, 128 lockup latches, left as the RTL wired them
   scan_stitch: chain 16 on guard_clk and scan_shift_guard, 3002 flops, u_register_bridge.u_guard_side.u_request_sync.first_reg to cfg_addr\[37\]_reg
   scan_stitch: chain 17 on fabric_clk and scan_shift_fabric, 109 flops, u_register_bridge.u_fabric_side.u_idle_sync.first_reg to ahb_hrdata\[21\]_reg
   scan_stitch: scan_out[16] to scan_out[17] gated by net5392

The checks below ran on that synthesis and placement. The sign-off checks
used the project's configuration from the same tree. The placed checks read
the placed database in place of ``6_final.odb`` (``-D results`` on a folder
that links ``1_2_yosys.v`` and ``3_6_place_repair_timing.odb``). Timing of
the scan paths came from an OpenROAD session on the placed database at SS
with placement parasitics and ideal clocks, once with each mode's
constraints.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage`` (as ``make
       ci-function-top`` runs it)
     - PASS: lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3, in
       3 min 27 s
   * - ``signoff run --early`` on the synthesized netlist (as ``make ci-early``
       runs it)
     - PASS: lock, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21
   * - ``make xcheck LEVEL=guard_top`` on the RTL
     - PASS: 40 guard cycles, 0 unknown outputs
   * - ``signoff run --only structure,equiv,crossings`` on the placed top
     - structure 7 of 7 (128 listed latches), crossings 16 of 16, equiv 6,072
       of 6,072 macro inputs, 3,225 registers and 4,866 outputs proved. Equiv
       failed only on the pending row ``guard_top:equiv``, under which nothing
       fails any more.
   * - functional mode, paths to ``scan_out``
     - none (``No paths found`` for setup and hold)
   * - shift mode, paths to ``scan_out``
     - setup slack +3,214.4 ps at ``scan_out[3]``
   * - lockup latch paths, functional mode
     - setup +167.2 ps into ``u_slice1``, hold +0.1 ps into
       ``u_slice6_scan_lockup.held[10]_reg``
   * - ``scan_in[16]`` and ``scan_in[17]``
     - each meets only its port buffer (``scan_in_16_scan_buffer``,
       ``scan_in_17_scan_buffer``)
   * - ``make scan-sim LEVEL=guard_top`` on the placed top with the routed
       slice netlist
     - PASS: 16 chains of 9,896 and 9,904 flops with 8 latches each, chain 16
       with 3,002 flops, chain 17 with 109 (161,567 flops), every stream
       flushed, 0 key patterns, 0 flops differ, 0 unknown bits (build 751 s,
       simulation 2,487 s)
   * - ``make scan-sim LEVEL=guard_top`` on the earlier routed top (latches
       from the stitching, no gate)
     - FAIL, as expected: ``chain k ungated`` for all 18 chains
   * - the placed top with the B input of ``scan_out_16_test_gate`` tied high
       (``scan_chains.py``)
     - FAIL, as expected: ``chain 16 broken: scan_out_16_test_gate
       (AND2x2_ASAP7_75t_L) has 0 inputs from test_mode, 1 expected``

Before and after
----------------

The earlier figures come from the routed top of the previous stitching, or
from its placement (``place_top_r4``). That placement used older slice views,
so the placement figures compare only roughly.

=============================================== ================================ ==============================
Item                                            Before                           After (placed top)
=============================================== ================================ ==============================
equiv, slice macro inputs                       112 of 6,072 differ (routed)     6,072 of 6,072 proved equal
functional setup to ``scan_out``                -2,907.4 ps at ``scan_out[10]``  no path
                                                (routed, SS)
buffer at ``scan_in[17]``                       none (routed top)                ``scan_in_17_scan_buffer``
setup WNS after placement, flow constraints     -282.2 ps                        -52.0 ps
hold WNS after placement, ideal clocks          -0.7 ps                          +0.1 ps
top cells after ``make synth-top``              7,563 (1,378.3 um2)              7,765 (1,412.3 um2)
=============================================== ================================ ==============================

What failed or was not run
--------------------------

The top was not routed, so the routed top's slack, electrical, clocks and
parasitics checks, and the whole sign-off run, have not been repeated. The
-2,907.4 ps item and the slew of the chain-end nets are expected to clear
there, but only a routed run can show it. Mutants, gate simulation and the
``rtl`` check were not run. ``make scan-sim-faults`` still plants its faults
in the slice only, and the two top faults above were planted by hand.

The lockup latches' hold slack in functional mode is +0.1 ps with ideal
clocks. It depends on the top's taps matching the slice insertion delay after
the clock tree, and was not measured after one.
