RTL change: fabric handshake inputs
===================================

These two changes touch the frozen slice RTL (commit 91a6660), so they record
their reason as the specification's RTL freeze rule asks. They are the ninth
and tenth slice changes, the thirteenth and fourteenth in all (commits
550ab95 and 376c2ea).

Reason
------

The one-corner probe at SS of the global routes of commit dd46c32, described
in the record RTL change: link response gate enable, found after the
``link_rsp_ready`` paths two single endpoints led by fabric handshake inputs.
Both inputs arrive 555 ps after the mean register clock at the north edge:

.. code-block:: text

   paths: slack -29.1 from fabric_rsp_valid to u_response_merge.fabric_rsp_ready_reg/D
   paths:      943.0  fabric_rsp_valid
   paths:      997.8  input441/Y (73.0,265.1) BUFx12f_ASAP7_75t_SL
   paths:     1016.6  _122454_/Y (73.5,264.1) AND2x4_ASAP7_75t_SL
   paths:     1043.5  _145395_/Y (74.2,263.2) OR3x1_ASAP7_75t_SL
   paths:     1079.0  _145396_/Y (74.5,263.8) OA211x2_ASAP7_75t_SL
   paths:     1108.5  _145399_/Y (74.6,264.1) OA22x2_ASAP7_75t_SL
   paths:     1116.3  _146568_/Y (74.1,264.3) INVx2_ASAP7_75t_SL
   paths:     1163.0  _146569_/Y (73.9,264.9) OA21x2_ASAP7_75t_SL
   paths:     1174.7  u_response_merge.fabric_rsp_ready_reg/D (24.7,287.3) SDFHx1_ASAP7_75t_L

   paths: slack -28.0 from fabric_req_ready to u_write_buffer.out_state[0]_reg/D
   paths:      943.0  fabric_req_ready
   paths:      986.0  input168/Y (79.9,239.2) BUFx12f_ASAP7_75t_SL
   paths:     1026.1  _119235_/Y (86.8,238.9) AND4x2_ASAP7_75t_SL
   paths:     1036.2  _119236_/Y (87.1,226.0) INVx1_ASAP7_75t_SL
   paths:     1072.9  _119237_/Y (87.9,226.0) OR4x1_ASAP7_75t_SL
   paths:     1097.9  place16365/Y (88.9,224.9) BUFx6f_ASAP7_75t_SL
   paths:     1166.1  _119238_/Y (91.4,116.9) AND4x1_ASAP7_75t_SL
   paths:     1175.9  _119239_/Y (91.9,116.9) INVx1_ASAP7_75t_SL
   paths:     1200.0  _119240_/Y (91.7,116.6) AND3x1_ASAP7_75t_SL
   paths:     1200.1  u_write_buffer.out_state[0]_reg/D

The pin ``fabric_rsp_valid`` is at (25.4, 288.4) um, beside its flop, but
the six cells of the ready's next value sit at x = 74 um with the merge's
counts. ``fabric_req_ready`` is at (79.4, 288.4) um, and the write-out state
machine at y = 117 um. The flow's repair at global route had worked on both
paths for 30 minutes without closing them.

Changes
-------

``rtl/response_merge.sv``: the ready flop loaded
``(fabric_count_next < 2) & ((!local_waiting & !local_held) | fabric_open_next)``,
and both ``fabric_count_next`` and ``fabric_open_next`` depend on
``fabric_take = fabric_rsp_valid & fabric_rsp_ready``. The merge now forms
``ready_idle`` and ``ready_taken``, the same expression with ``fabric_take``
low and high, and the flop loads ``fabric_take ? ready_taken : ready_idle``.
``ready_taken`` reads ``fabric_rsp_last``, another port of the same edge,
through one level of logic. The function is unchanged.

``rtl/write_buffer.sv``: in ``OUT_WAIT`` the write-out state machine waits
for ``write_left`` (the write request leaving on ``fabric_req``) and does
nothing else. That state is now taken out of the case statement:
``out_state`` loads ``write_left ? OUT_READ0 : OUT_WAIT`` in it, and the case
gives every other state's next value. ``OUT_WAIT`` and ``OUT_READ0`` differ
only in bit 0. The function is unchanged.

Neither change adds a flop. Synthesis maps the logic again without knowing
when each input arrives, so the depth that the netlist gives these paths is
read from the placement and global route of the change, below.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, after both changes
     - 12 of 12 pass, 47.4 s for the runs; latencies 5 / 2, interval 1.00,
       line check 72.00 cycles
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 2``,
       after both changes
     - lock, design, bench, coverage and mutants pass, SIGNOFF PARTIAL (the
       other checks were not run)
   * - ``make unit-fabric-stage``, after both changes
     - PASS, no output of the merge differs from the frozen one in 21 cycles
       from reset with ``local_held`` low (2,016 s), mutant caught at cycle 3
   * - ``make place-slice FLOW_CORES=4``, synthesis step, commit 376c2ea
     - 98,986 cells, 20,964 flops, 226 clock gates, 19,002.1 um2 (98,491
       cells and 19,001.6 um2 with the twelfth change alone)
   * - ``make ci-function-top ci-unit`` in a fresh clone of commit 376c2ea
     - top design, bench and coverage pass (lock not applicable there, since
       the clone has no locked limits beside it); model, key block, MAC
       engine at ROUNDS 2, 4 and 8 and the stamp test pass; 5 min 30 s

Sign-off's function checks after both changes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 426 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 1777 s
   mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage lines: 99.822 % (at least 90), 1123 of 1125 covered
   coverage branches: 99.157 % (at least 90), 353 of 356 covered

The survivors are the same three as before, in ``rtl/write_buffer.sv`` (the
``OUT_DONE`` compare of the notice push, now line 617, and the reset of the
notice flag, line 279) and ``rtl/config_sink.sv`` (line 179). The first is in
the changed file but not in the changed logic. No mutant of the draw fell on
the two changed expressions, and no planted-fault run of the bench was made
for them, so which runs would catch a fault there is not known. The line
count fell by one and the branch count rose by two, from the state machine's
new ``if``.
