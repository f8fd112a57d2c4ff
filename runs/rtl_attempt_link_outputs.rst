Link output registers, first attempt
====================================

The routed closure trial of the slice missed output setup at SS on 122 of
684 outputs, 109 of them ``link_rsp_data``, worst -51.2 ps from
``u_response_merge.offer_stage_reg`` through a select that fans out to about
270 bits and a long wire to the south edge (``runs/slice_closure_first.rst``).
The first attempt kept the latency of every response: each of the 275
``link_rsp_*`` bits got its own flop, loaded with the value that the port
would show in the next cycle, and the three head-select flops went away
(272 flops more in all). The attempt was built on a branch and not merged.

Its next value depends on ``fabric_rsp_data`` and ``fabric_rsp_valid`` in the
same cycle, straight from the north edge with their 515 ps input budget.
Synthesized with ``make synth-slice`` on two threads and timed in OpenSTA at
SS with ideal clocks and no wires:

===================================== ================ ================
Path                                  Before           First attempt
===================================== ================ ================
setup WNS, TNS                        -13.4, -307 ps   -64.6, -2,136 ps
worst into the link outputs           +53.5 ps         +336.0 ps
worst from ``fabric_rsp_*``           +96.3 ps         -64.6 ps, 257 endpoints fail
cells, flops                          96,965, 20,085   96,716, 20,609
===================================== ================ ================

The output paths were mended, but the miss moved into the fabric inputs,
whose paths cross the slice from the north edge to the south, and the wire
would make them worse. The four ways tried to leave ``fabric_rsp_valid`` only
the last gate were merged back by ABC (12 gates into ``link_rsp_tag[4]``).
The testbench passed 12 of 12 runs and the mutant and coverage bars held,
but a bounded check of the new registers against the old head finished only
8 cycles (16 were stopped undecided after 300 s).

A registered output stage, which adds a cycle to every response and keeps
the fabric inputs off the output flops, was taken instead
(``runs/rtl_change_link_output_stage.rst``). The figures of this attempt
include one-hot copies of the write buffer's picks, built in the same
branch, which trial B of ``runs/slice_closure_second.rst`` dropped.
