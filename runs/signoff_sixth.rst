make signoff at commit d8e0abc from a clean checkout
====================================================

The chain ran on a clean checkout of commit d8e0abc, in a work tree of its
own outside the project's folder, with its build folder empty:

.. code-block:: text

   make signoff SIGNOFF_CLEAN=1 SIGNOFF_RECORD=1

Commit d8e0abc changes the slice's ECO stage (``flow/guard_slice/eco.tcl``):
after its repairs it removes the wires of every net, the clock tree's
included, keeps every guide and routes the whole slice again in one
attempt. Before, it removed only the wires of changed nets and of the nets
of cells near new ones; that stage stopped ``route-slice`` with DRT-1231, or
with 2,711 markers after 134.6 minutes, and the chain with it.

Summary
-------

The chain's summary when this record was written:

.. code-block:: text

   make signoff at commit d8e0abc
   started 2027-01-01 01:42:58
   build  place-slice            exit 0      34 min
   build  route-slice            exit 0     198 min
   build  views-slice            exit 0       4 min
   build  place-top              exit 0      10 min
   build  cts-top                exit 0       7 min
   build  route-top              exit 0      66 min

The started time is the chain's first line, written before its synthesis;
the slice's builds took 3 h 56 min. The slice's sign-off run was still running
when this record was written, and nothing after it had started, so the chain has no result, its summary no verdict, and
``runs/signoff.csv`` still holds the figures of commit 2a01b7f.

The checkout lies outside the project's folder, so sign-off's ``lock`` check
had no specification lock to compare with and reads N/A; ``signoff run`` in
the project's own checkout compares it.

Slice build
-----------

Every step ran on the repository's targets; the figures come from the
chain's logs. Each step before the ECO gave the same figures as the build
of commit 3995891 (``runs/slice_route_round_robin.rst``).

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
ECO route of all 111,213 nets              0 violations, 0 antenna nets, 63.7 min on eight threads
ECO after repair (own extraction)          setup -21.0 ps at SS on 93 endpoints (TNS -645.6 ps), hold +3.8 ps at FF, 17 slew pins
final report                               setup -21.0 ps at SS (TNS -671.7 ps), hold +3.8 ps, 55% utilization, drop 0.86%
place-slice, route-slice, views-slice      34, 198 and 4 minutes
========================================== ==========================================

The ECO's route of every net followed the first route's passes closely:
5,029 markers after the second pass against 4,785, and none after the
sixth. The worst setup endpoints after the ECO are the enables of the write
buffer's metadata gates (``u_write_buffer.g_meta[60].u_meta_gate``,
``u_icg_copy5`` to ``7``, -21.0 ps); ``link_rsp_ready`` no longer leads.
The worst hold endpoint is the scan hop into
``u_response_output.link_rsp_data[20]_reg`` (+3.8 ps at FF).

.. image:: ../doc/images/guard_slice_signoff_d8e0abc.png

The picture (``make picture-slice``) shows the routed slice's cell density
in 4 um bins, fill, tap and decap cells left out.

Slice sign-off
--------------

The chain's own run of the slice (``signoff run signoff/guard_slice.toml
-j 2 --out build/signoff/guard_slice --record``) started once the views were
written, beside the top's build. When this record was written it had run
for 98 minutes, and these checks had ended:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  crossings    6 of 6 items passed, 503 s
   PASS  grid         7 of 7 items passed, 820 s
   PASS  coverage     3 of 3 items passed, 3733 s
   OPEN  electrical   10 of 13 items passed, 3837 s
   PASS  parasitics   3 of 3 items passed, 3839 s
   PASS  corners      11 of 11 items passed, 3841 s
   OPEN  slack        35 of 36 items passed, 3842 s
   PASS  power        3 of 3 items passed, 3963 s
   PASS  ir           2 of 2 items passed, 4715 s
   PASS  macros       15 of 15 items passed, 5313 s
   PASS  bench        15 of 15 items passed, 5472 s
   PASS  exceptions   3 of 3 items passed, 5877 s
   PASS  clocks       10 of 10 items passed, 5878 s
   PASS  constrained  19 of 19 items passed, 5878 s
   PASS  sdc          20 of 20 items passed, 5879 s

Lock, rebuilt, frozen and antenna read N/A. Drc, routing, rtl, gatesim, mutants, goals, function, faults, levels and record had not ended, so they have no result
here, and the run's ``--record`` had not written ``runs/signoff.csv``.

A part run beside it, ``signoff run signoff/guard_slice.toml --only
parasitics,slack,electrical,corners,clocks -j 3 --out
build/so-slice-timing``, gave the same figures for slack and electrical:

.. code-block:: text

   OPEN  electrical   10 of 13 items passed
         fail slew/func/FF: 17 pins over; worst _099923_/A2 0.3242 ns (at most 0.32), _099922_/B 0.3241 ns
         fail slew/shift/FF: 17 pins over; worst _099923_/A2 0.3242 ns (at most 0.32), _099922_/B 0.3241 ns
         fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rsp_ready
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.020955 ns (at least 0), u_config_sink.load_key[0]_reg/QN to
              u_write_buffer.g_meta[60].u_meta_gate.u_icg_copy6/ENA; 94 of 45093 endpoints miss, by 0.6524 ns in all
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed

Setup at TT and FF and hold at every corner pass; the worst hold endpoint is
the scan hop into ``u_response_output.link_rsp_data[20]_reg`` at FF
(+3.8 ps). Clocks passes in both runs.

The ``port_buffers`` miss is new with the ECO stage: its port-load edit
(``flow/guard_slice/port_loads.tcl``, ``ECO_PORT_LOADS = link_rsp_ready
40``) feeds the loads that stand within 40 um of the pin from the port net
itself, with no buffer between. Feeding them from one buffer at the pin
would meet the rule; that change has not been made or run. The 17 slew pins
exceed the 320 ps limit at FF by up to 4.2 ps; the stage's own extraction
counts the same 17 after its route.

Top
---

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

``route-top`` ended with exit 0 after 66 minutes (the chain's summary); the
router's 11 markers do not stop the step, and sign-off's ``routing`` check
judges them. The top's sign-off run waits for the slice's, so it had not
started when this record was written; neither had the chain's own checks (flat timing, grid
analysis, measure, scan and four-state simulation of the top) or the
hand-off.
