make signoff on the d8e0abc builds
==================================

The chain ran in two parts. The first built both levels on a clean checkout
of commit d8e0abc, in a work tree of its own outside the project's folder,
with its build folder empty:

.. code-block:: text

   make signoff SIGNOFF_CLEAN=1 SIGNOFF_RECORD=1

It was stopped while the slice's sign-off run was going. The second ran in
the project's checkout at commit 3f19d6e, whose build inputs equal those of
d8e0abc, with the same build folder:

.. code-block:: text

   make signoff SIGNOFF_CLEAN=0 SIGNOFF_RECORD=1 SIGNOFF_SLICE_JOBS=4

It reused all six build steps, because their stamps still held, and ran
both levels' sign-off runs and the own checks. The top's sign-off run was
killed by the kernel for lack of memory after 9 minutes. The chain was
stopped there, and the top's run and its own checks were then run by hand
with the chain's own commands (section Top sign-off).

Commit d8e0abc changes the slice's ECO stage (``flow/guard_slice/eco.tcl``).
After its repairs the stage removes the wires of every net, the clock tree's
included, keeps every guide and routes the whole slice again in one
attempt.

Summary
-------

The first part's summary:

.. code-block:: text

   make signoff at commit d8e0abc
   started 2027-01-01 01:42:58
   build  place-slice            exit 0      34 min
   build  route-slice            exit 0     198 min
   build  views-slice            exit 0       4 min
   build  place-top              exit 0      10 min
   build  cts-top                exit 0       7 min
   build  route-top              exit 0      66 min

The second part's summary:

.. code-block:: text

   make signoff at commit 3f19d6e
   started 2027-01-01 07:44:28
   work areas kept (SIGNOFF_CLEAN=0), so this is no rebuild from a clean checkout; build steps whose inputs are unchanged are reused
   build  place-slice            reused, built at commit d8e0abc 2027-01-01 02:16:15
   build  route-slice            reused, built at commit d8e0abc 2027-01-01 05:33:41
   build  views-slice            reused, built at commit d8e0abc 2027-01-01 05:37:39
   build  place-top              reused, built at commit d8e0abc 2027-01-01 05:46:43
   build  cts-top                reused, built at commit d8e0abc 2027-01-01 05:53:14
   build  route-top              reused, built at commit d8e0abc 2027-01-01 06:58:36
   check  signoff-guard_slice    exit 1      77 min  SIGNOFF FAIL guard_slice (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faul
            OPEN  electrical   10 of 13 items passed, 1587 s
            OPEN  slack        35 of 36 items passed, 1590 s
            FAIL  routing      5 of 7 items passed, 3556 s
   check  scan-sim-slice         exit 2       1 min
   check  scan-sim-faults        exit 2       1 min
   check  xcheck-slice           exit 0       1 min
   check  signoff-guard_top      exit 137     9 min  no verdict

The chain has no result line, because it was stopped before its verdicts.
The slice's builds took 3 h 56 min, the top's 83 minutes.

Slice build
-----------

Every step ran on the repository's targets; the figures come from the
first part's logs. Each step before the ECO gave the same figures as the
build of commit 3995891 (``runs/slice_route_round_robin.rst``).

========================================== ==========================================
Step                                       Figure
========================================== ==========================================
synthesis                                  101,189 cells, 19,064.7 um2
placement repair                           +0.8 ps at SS (placed report)
clock tree repair                          -141.6 ps at SS (TNS -4,415.1 ps)
global route after repair                  -93.6 ps at SS, hold +9.1 ps, no overflow
detailed route                             0 violations, 1 h 9 min on eight threads, 41.8 GB
ECO before repair (own extraction)         setup -108.1 ps at SS on 148 endpoints, hold -8.7 ps at FF on 14, 3 slew pins
ECO repairs                                475 cells added, 7 resized, 17 swapped in Vt, 2 removed; 937 nets changed
ECO route of all 111,213 nets              0 violations, 0 antenna nets, 63.7 min on eight threads, 44.1 GB
ECO after repair (own extraction)          setup -21.0 ps at SS on 93 endpoints (TNS -645.6 ps), hold +3.8 ps at FF, 17 slew pins
final report                               setup -21.0 ps at SS (TNS -671.7 ps), hold +3.8 ps, 55% utilization, drop 0.86%
place-slice, route-slice, views-slice      34, 198 and 4 minutes
========================================== ==========================================

.. image:: ../doc/images/guard_slice_signoff_d8e0abc.png

The picture (``make picture-slice``) shows the routed slice's cell density
in 4 um bins, fill, tap and decap cells left out.

Slice sign-off
--------------

The chain's run of the slice (``signoff run signoff/guard_slice.toml -j 4
--out build/signoff/guard_slice --record``) took 77 minutes and ended in
SIGNOFF FAIL. 25 checks pass, among them drc, lvs, rtl, gatesim, mutants,
bench, coverage, clocks, ir and power. Frozen, antenna, rebuilt, levels,
faults and record read N/A. Its ``--record`` wrote the slice's figures into
``runs/signoff.csv``.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 3556 s
         fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _029870_ at 23.345 241.671 um
         fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _029870_ at 23.345 241.671 um
   OPEN  slack        35 of 36 items passed, 1590 s
         fail setup/func/SS: -0.020955 ns (at least 0), u_config_sink.load_key[0]_reg/QN to
              u_write_buffer.g_meta[60].u_meta_gate.u_icg_copy6/ENA; 94 of 45093 endpoints miss, by 0.6524 ns in all
   OPEN  electrical   10 of 13 items passed, 1587 s
         fail slew/func/FF: 17 pins over; worst _099923_/A2 0.3242 ns (at most 0.32), _099922_/B 0.3241 ns
         fail slew/shift/FF: 17 pins over; worst _099923_/A2 0.3242 ns (at most 0.32), _099922_/B 0.3241 ns
         fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rsp_ready
   PASS  ir           drop/VDD 0.93841 % (at most 1), drop/VSS 0.94079 %, at u_request_check.u_attr.u_ram

The routing marker lies between the M4 enclosure of a via of ``_029870_``
and the VDD via stack from an M5 stripe down to the M2 rail. The ECO
stage's detailed route reported 0 violations. The router's checker
(``drt::check_drc``) on a 5 um window around the marker finds the same
marker in the ECO's ``5_2_route.odb``, in its fill database and in
``6_final.odb``, so the route left it and no later step made it.

The 17 slew pins sit on ``net19611``, which has 99 loads behind one
``BUFx10_ASAP7_75t_L``; the ECO's slew repair reads the nets on their global
routes before its route of every net, and after that route this net reads
4.2 ps over the limit at FF. Setup at TT and FF and hold at every corner
pass; the worst hold endpoint is the scan hop into
``u_response_output.link_rsp_data[20]_reg`` at FF (+3.8 ps).

The ``port_buffers`` miss comes from the ECO stage's port-load edit of
these builds, which fed the loads within 40 um of ``link_rsp_ready`` from
the port net itself.

Slice own checks
----------------

The chain's four-state check (``xcheck-slice``) passed: 40 cycles after
reset, 0 unknown outputs. The scan shift check failed in the trace:

.. code-block:: text

   scan_chains: chain 12 broken: u_response_output.link_rsp_data[148]_reg SE is on ['net21672', 'net21673', 'net21674'], not a scan enable
   scan_chains: chain 13 broken: u_response_output.link_rsp_data[201]_reg SE is on ['net21667', 'net21668', 'net21669'], not a scan enable
   scan_chains: chain 14 broken: u_response_output.link_rsp_data[252]_reg SE is on ['net21662', 'net21663', 'net21664'], not a scan enable
   scan_chains: chain 15 broken: u_fabric_egress.fabric_wr_last_reg SE is on ['net21272', 'net21273', 'net21274'], not a scan enable
   scan_sim: 5263 chain errors

Slew repair buffers ``scan_shift`` through chains of up to 63
``load_slew`` buffers (``BUFx6f_ASAP7_75t_L``), and the trace walked at
most 64 nets back from an SE pin. ``scan-sim-faults`` failed with it,
because its planted faults could not be told from that failure. Commit
d18dac1 lets the trace walk a buffer chain of any length and stop on a
buffer loop, and adds a third planted fault, an SE pin fed from
``test_mode`` through 100 buffers. On the same slice netlist:

.. code-block:: text

   make scan-sim LEVEL=guard_slice NETLIST=.../guard_slice/base/6_final.v
   scan_sim: 16 chains, 21034 flops on chains, 1 off by design
   PASS scan_sim guard_slice
   make scan-sim-faults
   scan_chains: chain 3 broken: tied to 0 after 658 elements
   scan_chains: chain 5 broken: u_retry_list.g_entry[19].stored_line[7]_reg SE is on ['planted_enable_0', 'planted_enable_1', 'planted_enable_10'], not a scan enable
   scan_sim: LEAK in capture, 16384 flop values in 64 rounds differ with the inverse key
   scan-sim-faults: passed, every fault caught

Top build
---------

The top was built on the views of the slice above. Its own logic is
unchanged since commit 97aad1a.

========================================== ==========================================
Step                                       Figure
========================================== ==========================================
place-top, cts-top                         10 and 7 minutes
global route                               14.6 min, no overflow after the repairs, 0 slew pins
global route after repair (flow report)    setup -27.0 ps at SS (TNS -32.7 ps), hold -12.1 ps (TNS -28.7 ps)
detailed route                             11 violations after the seventh pass (DETAILED_ROUTE_END_ITERATION = 6): 5 shorts on M2, 3 shorts and 3 metal spacing on M3; 41.4 min on eight threads, 13.5 GB
final report                               setup -30.3 ps at SS (u_slice0_err_stage.log_data[38]_reg to u_error_log.record_data[38]_reg), 78% utilization, drop 1.84% VDD and 1.85% VSS
route-top                                  66 minutes
========================================== ==========================================

.. image:: ../doc/images/guard_top_signoff_d8e0abc.png

Top sign-off
------------

In the chain, the top's ``rtl`` check passed after 211 s, while the run's
other proofs were still going. The top's own checks wait for that line, so
flat timing started beside the run's driver (15.6 GB) and a Yosys proof
(13.3 GB), and the kernel killed the driver (``Out of memory: Killed process
9422 (python3) ... anon-rss:15466076kB``). Commit 1fdb481 makes the own
checks wait for the run's exit status instead.

The chain was stopped, and the top's run was started by hand in the
project's checkout with the chain's command, nothing else beside it at
first:

.. code-block:: text

   signoff run signoff/guard_top.toml -j 4 --out build/signoff/guard_top --record

It took 3 h 5 min on four jobs and ended in SIGNOFF FAIL (exit 1). 21
checks pass, and frozen, antenna, rebuilt, faults and record read N/A. Its
``--record`` wrote the top's figures into ``runs/signoff.csv``. The drc
deck, on 884 of the die's 4,420 windows, was the last check to end, 11,086 s
in.

.. code-block:: text

   SIGNOFF FAIL guard_top (not signed off): 21 passed; failed: ir, clocks; open: routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  slack        23 of 30 items passed, 698 s
         fail setup/func/SS: -0.030297 ns (at least 0), u_slice0_err_stage.log_data[38]_reg/QN to u_error_log.record_data[38]_reg/D; 15 of 15980 endpoints miss, by 0.1861 ns in all
         fail hold/func/FF: -0.009198 ns (at least 0), u_error_log.read_select[29]_reg/QN to u_error_log.g_entry[31].value[3]_reg/SI; 3 of 15960 endpoints miss, by 0.01787 ns in all
   OPEN  electrical   11 of 13 items passed, 698 s
         fail slew/func/SS: 1 pins over; worst _12991_/A 0.3235 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed, 1326 s
         fail shorts: 4 shorts: VDD to _00833_, _09027_ to _10209_ to net18270 to slice_err_data[179], _10542_ to net20460, _09069_ to net18275 to net20041 to net20527
   FAIL  ir           0 of 2 items passed, 1810 s
         fail drop/VDD: 1.6608 % (at most 1.35), 10.5 mV at u_slice3 (595.116, 148.824)
         fail drop/VSS: 1.5378 % (at most 1.35), 9.69 mV at u_slice5 (904.62, 148.44)
   FAIL  clocks       16 of 17 items passed, 2722 s
         fail pending/*: nothing fails under the pending row guard_top:clocks: remove the row
   OPEN  routing      4 of 8 items passed, 2918 s
         fail rules/Metal_Spacing/M3: 3 ...: VSS and net18648 at 529.985 315.360 um, VSS and net20247 at 486.729 306.696 um, VSS and net28789 at 427.385 300.256 um
         fail rules/Short/M2: 5 ...: _09027_ and _10209_ at 427.230 300.591 um, _09069_ and net20527 at 426.447 299.079 um, ...
         fail rules/Short/M3: 3 ...: VDD and _00833_ at 427.481 299.970 um, _09027_ and net18270 at 426.969 299.061 um, ...
   PASS  mutants      2 of 2 items passed, 4562 s
   OPEN  drc          3 of 4 items passed, 11086 s
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (545.78, 247.44) in guard_top, (545.78, 247.42) in guard_top
   OPEN  levels       0 of 1 items passed, 0 s
         fail guard_slice: build/signoff/guard_slice/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s

The top's mutants ran on the present RTL for the first time: 26 of 30
caught in all and 17 of 20 in the control set (bars 85% and 70%), with
survivors 7, 9, 17 and 19 in all and 91, 106 and 109 in the control set.
The top's timing misses are small beside those of the 1b2ff0b top (setup
-289.6 ps). The eight shorts of the routing check lie within 2 um of
(427, 300) um in the north band, where the router ended with its 11
markers; ``route-top`` does not stop on them. The top's drop rose from 0.46%
on the 1b2ff0b top to 1.66%, at 382.5 mW in all with each slice at 47.24 mW;
the cause has not been traced. The clocks check passes on every item but
the stale pending row, which is removed.

Top own checks
--------------

Once the run's proofs had passed, the chain's own checks of the top ran by
hand, one after the other and with the chain's arguments, beside the run's
later checks. The scan check ran from the work tree of commit d18dac1 on
the same netlists.

================ ======= ======= ==============================================================================
Check            Exit    Minutes Result
================ ======= ======= ==============================================================================
flat-timing      0       39      all four sessions whole; functional setup -30.3 ps at SS, hold -3.4 ps at SS
                                 and -9.2 ps at FF, shift hold -11.0 ps at FF from ``link_rsp_ready[2]`` into
                                 ``u_slice2/u_response_output.u_gate.u_icg_copy27/ENA``; 173,115 registers
grid-analysis    2       18      8 of 16 rails over 15.2 mV: ``u_slice7`` VDD 18.52 mV (top 14.85, slice
                                 3.67), ``u_slice4`` VDD 18.49, ``u_slice6`` VDD 18.40, ``u_slice5`` VDD 17.57,
                                 ``u_slice2`` VDD 16.84, ``u_slice0`` VDD 15.91, ``u_slice7`` VSS 15.87,
                                 ``u_slice1`` VSS 15.67; the top's worst landings lie over each slice's
                                 ``u_write_buffer.u_macs.u_ram``
ir-peak          2       13      the same 8 rails over 19 mV at 1.25 times the power, 23.16 mV at worst
measure          2       3       10 misses: slice utilization 54.8% against 54%, the top's two guard-clock
                                 port registers 65.3 ps from the mean at SS and 48.7 ps at TT against 44.5, and
                                 the 7 drops above 15.2 mV; SLVT 12.0%, channels 9.384 um, slice port
                                 registers within 31.0 ps
scan-sim-top     0       6       18 chains, 172,937 flops on chains, 10 off by design, every stream flushed
xcheck-top       0       5       40 guard cycles after reset, 0 unknown outputs
liberty-compare  2       --      13 faults: every output group's clock-to-output later in the view, up to
                                 22.8 ps at SS, 14.8 ps at TT and 10.5 ps at FF, and 5.9 ps at SS on the link
                                 outputs, against 5 ps; every input group within 0.0 ps
================ ======= ======= ==============================================================================

``make liberty-compare`` is no step of the chain; it ran beside the top's
run on sign-off's extraction of the slice. The chain's last step, ``make handoff HANDOFF_SIGNOFF=build/signoff``,
first failed: its reader looked for an older form of the view writer's line
about the driving cells that it leaves out. With commit 878865c, which reads
the present line, it passes in 8 min 20 s (``handoff: PASS both levels in
build/handoff``). The same reader refuses a copy of the SS view's log
without that line.

Changes since these builds
--------------------------

These commits change build inputs, so the next chain rebuilds every level:

* 7b729ef: the ECO stage feeds the loads beside ``link_rsp_ready`` from a
  new ``BUFx4f_ASAP7_75t_SL`` at the pin (``ECO_PORT_BUFFER``) in place of
  the port net. A scratch run of ``eco.tcl`` up to its detailed route, on
  this chain's ``5_2_route_pre_eco.odb``, added ``port_buffer_link_rsp_ready``
  at (84.3, 4.05) um, fed ``_168077_/A`` from it and removed two buffers of
  the old tree; every net kept its guides, and the path through the buffer
  to ``u_response_output.u_gate.u_icg_copy3/ENA`` read +173.0 ps at SS on
  global-route estimates. The stage's route and the rest of the flow have
  not run with it.
* 7817582 and 1d6ed6a: comments only. With their whole-line comments left
  out, the build inputs of 1d6ed6a equal those of 7b729ef (a comparison by
  script of every changed file), and every changed Tcl and SDC file still
  parses as complete.
