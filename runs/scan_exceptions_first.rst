Scan exceptions: cones and port timing
=======================================

The flow reads both levels' constraints with ``scan_en`` and ``test_mode``
free, so that shift paths get hold repair. In that mode it gives every path
from those two ports and to every ``SE`` pin, and at the top every path from
``scan_in`` and to ``scan_out``, 11 guard periods for setup, with hold checked
at the launch edge. Sign-off's functional and shift modes hold both ports by
case analysis and never time these paths, so nothing backed the exceptions.
They are now backed by a structural check of the netlists
(``make scan-exceptions``) and by a check of the stimulus in every bench that
moves the test ports (``tb/scan_timing_check.sv``). This record gives their
first results.

Cone check
----------

``tests/scan/scan_exceptions.py`` ran on the synthesized and final netlists of
commit 1b2ff0b, and on a top synthesized from the current tree
(``make synth-top``, 29 s). The chain wiring of the top (commit 71548af) is
already in 1b2ff0b, so its netlists hold the lockup latches and ``scan_out``
gates that the current RTL has. The later top changes add register stages and
reset copies, which show in the current synthesis as more clock gates and
cleared flops. Every run passed:

.. code-block:: text

   scan_exceptions:   2058 SE pins of clock gates
   scan_exceptions:   20075 SE pins of scan flops
   scan_exceptions:     2058 clock gate SE pins fed by scan_en + test_mode
   scan_exceptions:    20075 scan flop SE pins fed by test_entered_reg (D from test_mode) + scan_en
   scan_exceptions:   fan-in of an SE pin: 5 to 41 combinational cells, largest at u_line_tracker.slot_mask[14][19]_reg
   PASS scan_exceptions guard_slice

.. list-table::
   :header-rows: 1

   * - Netlist
     - SE pins (clock gates, scan flops)
     - SE fan-in (cells)
     - ``scan_in``, ``scan_out``
     - ``test_mode`` endpoints
   * - slice, synthesized (1b2ff0b)
     - 224, 0
     - 2
     - 16 open, 16 tied low (not stitched yet)
     - 4,651
   * - slice, final (1b2ff0b)
     - 2,058, 20,075
     - 5 to 41
     - 16 to ``SI``, 16 from chain ends
     - 8,319
   * - top, synthesized (1b2ff0b)
     - 58, 0
     - 2
     - 16 to ``u_slice0``, 16 from ``u_slice7`` through a latch and the gate,
       2 open and 2 tied (chains 16 and 17)
     - 932
   * - top, synthesized (current tree)
     - 81, 0
     - 2
     - as above
     - 2,523
   * - top, final (1b2ff0b)
     - 406, 3,111
     - 4 to 24
     - 2 to ``SI`` and 16 to ``u_slice0``, 2 from chain ends and 16 from
       ``u_slice7``, each through one gate on ``test_mode``
     - 1,341

The claim in the constraints that the ``SE`` pins follow only the ports is
not exact. Every scan flop's ``SE`` comes from ``scan_en`` ANDed with a
``test_entered`` flop (one in the slice, one for each clock at the top), so a
register lies in the cone by design. The check accepts such a flop only when
it is off the chains and its D reaches ``test_mode`` alone, and names it. The
``-to */SE`` multicycle covers its output. That path never moves ``SE``,
because ``test_entered`` changes only on the first edge after ``test_mode``
does, and ``scan_en`` must be low then.

What the test ports reach
-------------------------

The endpoints below are those of the final slice and top. ``scan_en``
reaches nothing but ``SE`` pins, clock gate test pins and, at the top, the
slices' ``scan_en`` pins. ``test_mode`` also reaches these:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slice / top
     - Why 11 guard periods suffice
   * - ``test_entered`` D
     - 1 / 2
     - The first edge that samples the new value comes 11 periods after the
       change, or inside a held reset, where ``scan_en`` is low.
   * - reset bypass and clears (flop D, clock gate ENA)
     - 4,198 D and 2,058 ENA / 792 D and 82 ENA
     - In a held reset both inputs of the bypass select the asserted reset,
       and every clear already holds, so no endpoint changes value. With the
       clocks stopped, all settle before the next edge.
   * - SRAM pins through the reset
     - ``u_keys`` ``ce_in``, ``we_in`` and six ``addr_in`` bits, ``u_macs``
       ``ren_in`` / none
     - The same. These pins stay at their reset values in a held reset.
   * - read gate on ``u_keys`` data
     - 256 gates / none
     - The same. ``u_keys`` is not read in reset.
   * - test mode clears
     - 412 D (``u_config_sink``, ``u_mac_engine``) / 32 D
       (``u_register_bridge``)
     - The same.
   * - ``scan_out`` gates
     - none / 18 AND gates
     - ``scan_out`` is read only while shifting at 10 ns.
   * - ``ahb_hreadyout``
     - none / 1, through the fabric reset bypass
     - It is low on both sides of the bypass while ``fabric_rst_n`` is held.

The budget is right only for the port timing below. In particular, if
``test_mode`` changes outside reset while the clocks run at their functional
periods, the edges within 11 periods can capture a mix of old and new values,
including the ``u_keys`` write enable and address.

Bench stimulus
--------------

``tb/scan_timing_check.sv`` stops a run when ``scan_en`` or ``scan_in``
changes more than 445 ps after a ``guard_clk`` edge or is followed by an edge
within 9.779 ns of it, when ``test_mode`` changes with ``scan_en`` high, and
when an edge comes within 9.779 ns of a ``test_mode`` change outside a reset
held from 8 periods before to 11 periods after it. Both scan benches and the
top-level testbench instantiate it.

The scan benches broke the rule. They raised ``test_mode`` out of reset with
the clock at 889 ps and drove ``scan_in`` and ``scan_en`` on the falling edge,
5 ns before the capturing edge. They now slow the clock to 10 ns first, raise
``test_mode`` 0.1 ns after an edge and ``scan_en`` two edges later, and drive
``scan_in`` 0.1 ns after each rising edge. The top-level testbench left test
mode 10 cycles before releasing both resets, and now waits 12.

================================================ ===========================================================
Run                                              Result
================================================ ===========================================================
``make scan-sim`` on the final slice (1b2ff0b)   PASS, 16 chains of 1,254 and 1,255 flops flushed, 458 key
                                                 patterns searched, 0 unknown bits, built in 421 s
the same image with ``+late_scan_in``            stopped, as expected: ``scan_en or scan_in changed 5.000 ns
                                                 after the last guard_clk edge, at most 0.445 ns allowed``
``make scan-sim`` on the final top (1b2ff0b)     PASS, 18 chains, 163,711 flops on chains and 10 off by
                                                 design, 458 key patterns searched, 0 unknown bits, every
                                                 flop unloads the same with the key and its inverse, built
                                                 in 397 s on two jobs, simulated in 72 s
``make bench``                                   12 of 12 runs pass, 48.3 s on two cores at a load of about 7
each run beside a bench without the check        55.7 s against 55.6 s at a load of about 11, so the check
                                                 costs nothing measurable. Both miss the 40 s target, as
                                                 the bench did before on a loaded machine.
``make scan-exceptions-fault``                   both refused, as expected: ``second_reg SE (scan flop) has
                                                 flop u_fault.state_reg DFFHQNx1_ASAP7_75t_L in its
                                                 fan-in``, and ``no netlist``
================================================ ===========================================================

What was not run
----------------

The final netlists are those of 1b2ff0b. The slice and top of the current
tree have not been placed or routed, so their final netlists were not
checked. The old benches' test mode entry was not simulated against the
check. A small Icarus run of the check alone, not committed, stopped on a
``test_mode`` change at 889 ps outside reset and on a reset released 8.9 ns
after ``test_mode`` fell, and passed a release after 12 cycles. No planted
stimulus was run in the top-level testbench or the top's scan bench.

The check traces structure only. It does not show that the 11-cycle budget is
met, which the flow's timing does, and sign-off does not time these paths at
one cycle in any mode. The ordering that keeps keys out of the chains (the
clears before ``test_entered`` sets) therefore rests on the port timing above
and on the flow's 11-period budget.

At the top the multicycles count periods of the capturing clock. ``scan_in[17]``,
``scan_out[17]`` and the 109 ``SE`` pins of chain 17 are on ``fabric_clk``, so
the flow gives them 11 x 1,250 = 13,750 ps against a 10 ns shift period. The
flow's budget for them is looser than sign-off's shift mode, which times them
at 10 ns. ``scan_en`` and ``test_mode`` into the fabric domain are held to
9,779 ps by their maximum delay.

Changes after the check
-----------------------

Two changes to the flow mode followed from this record and from the first
placement of the current slice (commit 0f66289).

The top now gives chain 17 eight periods of ``fabric_clk`` (10,000 ps, hold
at seven) from ``scan_in[17]``, to ``scan_out[17]`` and from ``fabric_clk``
into every ``SE`` pin, so no flow budget of the chain is looser than the
shift period.

The slice's flow mode now holds ``test_mode`` at 0, as the functional mode
does, and its two ``test_mode`` multicycles are gone. Timed free at the guard
period, the reset bypass behind ``test_mode`` carried ``guard_rst_n`` into
every synchronously reset flop, and the placement repair of the slice worked
on 335 such endpoints in ``u_fabric_egress`` (worst -12.3 ps on
``g_queue[2].stored[43]_reg``). Neither sign-off mode times a path from
``test_mode``, which is held by case analysis in both, so the port rule above
carries it. ``scan_en`` stays free, and ``test_entered`` still launches into
the ``SE`` pins, so the shift paths keep their hold repair. The top keeps
``test_mode`` free, since its ``scan_out`` gates would otherwise lose their
hold repair.
