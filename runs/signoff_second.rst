Second sign-off runs
====================

Top, whole run on the first routed top
--------------------------------------

``signoff run signoff/guard_top.toml -j 2 -D results=build/flow/guard_top_renamed/...``
ran every check on the renamed copy of the first routed top
(``runs/route_top_first.rst``, flow of commit 37299fb, RTL of 91a6660), with
the constraints and configuration of commit 6f3083c. It was stopped after
184 minutes, while its drc deck had finished 251 of its 871 windows at about
1.9 windows a minute, because the deck alone would have needed about five
more hours and the machine was needed for the slice's rebuild. So the run has
no verdict, and drc, levels, goals, faults and record did not report. Every
other check did:

.. code-block:: text

   PASS  lock, design, size, structure, crossings (16 of 16), placement, grid,
         parasitics, corners, power, bench (16 of 16), coverage, exceptions,
         constrained, sdc, gatesim (24 of 24)
   OPEN  equiv        fail macros: 112 of 6072 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...
   FAIL  rtl          fail macros: 112 of 6072 macro inputs differ from the RTL: u_slice7/scan_in[0] ...
   OPEN  electrical   fail slew/func/SS: 296 pins over; worst place17287/A 1.336 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.4485 ns, cfg_addr[32]_reg/QN to u_slice7/cfg_addr[0]; 6251 of 12666 endpoints miss
                      fail output_setup/func/SS: -2.9074 ns, u_slice7_scan_lockup_10/Q to scan_out[10]
                      fail output_hold/func/SS: -0.010741 ns, u_slice7/fabric_rsp_ready to fabric_rsp_ready[7]
   OPEN  lvs          fail shorts: 99 shorts
   OPEN  ir           fail drop/VDD: 5.5074 % (at most 1.85), 38.6 mV at clkbuf_regs_4_ (281.502, 290.79)
   OPEN  macros       fail lef/guard_slice: 12 differences from the LEF that the layout was made with
   OPEN  routing      4 of 31 items passed (1,398 violations)
   OPEN  clocks       fail port_skew/func/SS/guard_clk: 0.064415 ns (at most 0.04445)
                      fail slew/func/TT: 85.084 ps (at most 60), slices_busy_reg/CLK; 57 of 3241 pins over
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught; the control item passes

OPEN marks a failure that ``signoff/pending`` lists. The only failure without
a row was ``rtl``, whose cause is the one behind the ``equiv`` row: the
stitching cut the nets between slices and put lockup latches into them, so the
scan inputs of slices 1 to 7 were driven by cells that neither the RTL nor the
synthesized netlist had. Commit 71548af moves the chains and latches into the
top RTL and holds every ``scan_out`` bit low outside test mode
(``runs/rtl_change_scan_chains.rst``). On a placed top of that commit equiv
proves all 6,072 slice inputs and functional mode has no path to
``scan_out``. The top has not been routed with it.

The top's gate simulation ran for the first time and passed all 24 runs. The
mutants ran on the frozen RTL, read at the start of the run (25 of 30 against
the bar of 26, one more than ``runs/mutants_top_second.rst``).
