RTL change: link response gate enable
=====================================

This change touches the frozen slice RTL (commit 91a6660), so it records its
reason as the specification's RTL freeze rule asks. It is the eighth slice
change and the twelfth in all (commit f1147c1).

Reason
------

The slice with the sixth and seventh slice changes (commit dd46c32) was
placed, given its clock tree and routed globally (record: Slice closure,
fourth pass). A one-corner OpenSTA probe at SS of its ``5_1_grt.odb``, with
global-route parasitics, propagated clocks and
``constraints/guard_slice.sdc``, found 63 failing setup endpoints, worst
-53.8 ps. 32 of them, and the worst, are the paths from ``link_rsp_ready``
to the enables of the output register's gate copies:

.. code-block:: text

   paths: slack -53.8 from link_rsp_ready to u_response_output.u_gate.u_icg_copy31/ENA
   paths:      838.0  link_rsp_ready
   paths:      904.0  wire15158/Y (83.3,82.3) BUFx12f_ASAP7_75t_SL
   paths:      964.3  place20533/Y (82.1,213.8) BUFx12f_ASAP7_75t_SL
   paths:      989.4  _162841_/Y (81.2,250.8) NOR2x2_ASAP7_75t_SL
   paths:     1043.9  _162842_/Y (81.3,250.3) NAND2x2_ASAP7_75t_SL
   paths:     1085.3  wire22088/Y (82.5,193.1) BUFx16f_ASAP7_75t_SL
   paths:     1123.3  rebuffer22193/Y (83.3,112.6) BUFx12f_ASAP7_75t_SL
   paths:     1179.0  rebuffer22192/Y (83.9,2.7) BUFx12f_ASAP7_75t_SL
   paths:     1213.9  clone22189/Y (116.4,3.5) BUFx12f_ASAP7_75t_SL
   paths:     1216.9  u_response_output.u_gate.u_icg_copy31/ENA (136.7,1.9) ICGx4_ASAP7_75t_L

The pin is at (83.8, 0.0) um and the 32 gate copies stand along the south
edge from x = 84 to 137 um, but the enable's ``NOR2`` and ``NAND2`` sit at
y = 250 um beside ``u_response_output.full_reg`` at (80.6, 250.0) um. The
input takes 379 ps from the pin to the enable, most of it in 500 um of wire.
The seventh change had removed the merge's handshake from this net, and the
same probe on the clock tree database of commit 1127bb8 had read -108.9 ps
here.

Cause
-----

``load = !full | link_rsp_ready`` is the gate enable, and ``full`` is its
only register input. ``full`` also feeds ``skid_next``, whose other inputs
come from the merge's head beside the north edge, and it loads from
``head_valid``. The placer puts ``full`` near those loads, and the enable's
two gates beside ``full``.

Change
------

``rtl/response_output.sv`` adds ``full_near``, a flop that loads in the same
cycles and from the same value as ``full``, with the same reset, and drives
only ``load``. ``full`` keeps its other loads. Both carry the ``keep``
attribute, so that synthesis does not merge them (the synthesis script
splits out and keeps every flop that drives a kept wire). In the synthesized
netlist the flop is ``u_response_output.full_near_reg``. The handshake is
the same cycle for cycle, because the two flops are always equal.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 of 12 pass, 48.2 s for the runs; latencies 5 / 2, interval 1.00,
       line check 72.00 cycles
   * - ``signoff run signoff/guard_slice.toml --only lock,design,bench,mutants,coverage -j 3``
     - lock, design, bench, coverage and mutants pass, SIGNOFF PARTIAL (the
       other checks were not run)
   * - ``make place-slice FLOW_CORES=4``, synthesis step
     - 98,491 cells, 20,964 flops, 226 clock gates, 19,001.6 um2

Sign-off's function checks on this change:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 1164 s
   mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   coverage lines: 99.822 % (at least 90), 1124 of 1126 covered
   coverage branches: 99.153 % (at least 90), 351 of 354 covered

The three surviving mutants are the same three as on the seventh change, in
``rtl/write_buffer.sv`` (lines 616 and 279) and ``rtl/config_sink.sv``
(line 179), none in the changed file. No mutant of the draw fell on
``full_near``. A fault that tied ``full_near`` low would load the output
register over a beat that the port has not taken. No planted-fault run of
the bench was made for this change, so which runs would catch such a fault
is not known.

Synthesis against the RTL before the change (the ``place-slice`` runs of
commit dd46c32 and of this change, four threads):

============== =============== ===============
Item           dd46c32         This change
============== =============== ===============
cells          98,487          98,491
flops          20,963          20,964
clock gates    226             226
cell area      18,979.3 um2    19,001.6 um2
============== =============== ===============

Placement, and the amendment
----------------------------

Commit 376c2ea, with this change and the two of the record RTL change:
fabric handshake inputs, was placed, given its tree and routed globally
(record: Slice closure, fourth pass). The same probe read the path at
-74.6 ps, worse than before:

.. code-block:: text

   paths: slack -74.6 from link_rsp_ready to u_response_output.u_gate.u_icg_copy27/ENA
   paths:      834.0  link_rsp_ready
   paths:      861.5  wire8229/Y (82.4,1.1) BUFx16f_ASAP7_75t_SL
   paths:      923.1  place20804/Y (81.9,141.2) BUFx12f_ASAP7_75t_SL
   paths:      973.7  _163839_/Y (78.8,244.3) NOR2x2_ASAP7_75t_SL
   paths:     1022.7  _163840_/Y (78.8,244.6) NAND2x2_ASAP7_75t_SL
   paths:     1073.5  wire22337/Y (80.2,191.4) BUFx16f_ASAP7_75t_SL
   paths:     1165.4  rebuffer22418/Y (83.6,2.7) BUFx12f_ASAP7_75t_SL
   paths:     1193.9  wire22333/Y (105.7,3.5) BUFx12f_ASAP7_75t_SL
   paths:     1198.8  u_response_output.u_gate.u_icg_copy27/ENA (129.0,3.2) ICGx4_ASAP7_75t_L

The enable's gates stand beside the merge again. The change had given the
enable its own register input, but the one enable net ``load`` still fed
the enables of ``full``, ``full_near`` and ``returning``, whose other
inputs come from the merge's head, so the placer kept the net's driver in
the north. Commit f48181d splits the net: ``gate_load = !full_near |
link_rsp_ready`` feeds only the gate, and ``load = !full | link_rsp_ready``
the three state flops. ``make bench`` passed on it (12 of 12, figures
unchanged). CI's recipe (``.ci/run`` with an empty HOME) passed on a fresh
clone of commit bd35a3e, which has the same RTL, in 24 min 12 s. Its
function checks of the slice passed there with the same figures as above:
mutants 29 of 30 and 18 of 20, with the same three survivors, and coverage
of 1,123 of 1,125 lines and 353 of 356 branches. The amended change has
not yet been taken through the tree or global route.

Global placement of the amended change
--------------------------------------

The amended RTL (a clone of commit 1a5f339, the same RTL as f48181d) was
synthesized and placed on three threads beside CI, and stopped during the
placement's repair so that the session could end. A scratch script read its
global placement (``3_3_place_gp.odb``):

.. code-block:: text

   where_gate: u_response_output.u_gate.u_icg ENA chain 0: _162639_ OR3x1_ASAP7_75t_R at (82.5, 250.5)
   where_gate: u_response_output.full_near_reg at (81.6, 250.9)
   where_gate: u_response_output.full_reg at (81.7, 251.3)
   where_icg: u_response_output.u_gate.u_icg at (82.8, 247.9)

Splitting the net did not move the enable. Before the tree the gate is one
cell, whose clock output to the 275 port flops is a single net, and the
placer puts it with its enable's ``OR3`` (``gate_load``, ``reset`` and
``test_enable``) beside ``full_near``, which follows its own inputs from the
merge's head. ``flow/common/clone_gates.tcl`` later moves the gate and its
copies to their registers at the south edge, but leaves the enable's driver
where it was. So the cause is in the flow's order, not in the RTL: an
enable that a port reaches through one cell should move with the gate
copies, beside the port. The same reading fits ``link_req_valid`` to the
first stage's gate copies (its ``NAND2`` at (79.5, 161.5) um in the 376c2ea
slice). That step has not been written.

``flow/common/clone_gates.tcl``, which runs before the tree, now moves the
cells of such an enable to the centre of its gate copies: the enable's
driver and the cells behind it that feed nothing else, at most four deep,
when the enable net feeds only gate enables and a port reaches the cone
directly or through buffers. On the global placement above, with the
flow's clone settings (16 registers, 30 um), the step moved one cell:

.. code-block:: text

   clone_gates: 1749 copies of 226 clock gates, at most 16 registers a gate within 30 um, each a ICGx4_ASAP7_75t_L
   clone_gates: moved _162639_ of the enable of 32 gate copies from (82.5, 250.5) to (109.4, 1.2) um
   clone_gates: 1 cells of port-fed enables moved to their gate copies

That was a scratch OpenROAD session on ``3_3_place_gp.odb`` that sourced
the committed script and then legalized. The first version moved the cell
once for each of the 32 copies, and the committed one visits each enable
net once. The first stage's gate enable from ``link_req_valid`` was not
moved, since its cone does not meet the rule, and that was not looked into.
The step runs only where the level's configuration sets
``GATE_CLONE_PORT_ENABLES`` (the slice does), so the top's tree, which
sources the same script, is unchanged; the same scratch session without the
variable moved no cell. The step has not been run through the tree or
global route.
