Flat timing of the make signoff databases
=========================================

``make flat-timing`` ran in the clone of commit 45aab87 on the final netlists
and SPEF files that ``make signoff`` wrote there (the frozen-RTL slice read
eight times under the top), one OpenSTA session a mode and corner on one
thread. The functional sessions wrote to ``build/measure_manual`` and the shift
sessions to ``build/measure_shift``, and ``flow/common/measure.py flat`` then
summarized all four reports. Each session linked 865,361 instances and
161,745 registers, none unclocked, with one unannotated driver. This is the
first run of the shift mode.

.. code-block:: text

   mode   corner  setup WNS          TNS   hold WNS        TNS  setup cross  hold cross
   func   ss        -3356.6   -1241462.4      -83.8   -28411.3       -334.4       -83.8
   func   ff        -2740.9     -42149.8     -100.4  -193350.5        -52.6      -100.4
   shift  ss         1199.9          0.0      -80.3   -10498.5       4379.9       -80.3
   shift  ff         1819.6          0.0      -97.1  -125141.9       4654.8       -97.1
   flat_timing: 4 sessions summarized, every report whole

The functional setup figure is set by the ``scan_out`` ports, whose chains end
at the lockup latches of ``u_slice7`` about 1.2 mm away (``scan_out[12]`` at
-3,356.6 ps). The RTL of commit 71548af holds these ports low outside test
mode, which removes the paths in functional mode, but it was not in this
build. The worst path across a slice boundary runs from the configuration
broadcast's east register to a clock-gate enable in ``u_slice7`` (-334.4 ps at
SS). At FF the worst crossing is ``fabric_rsp_valid[6]`` into the response
merge's gate enables of ``u_slice6`` (-52.6 ps), the path that the slice's own
run also ends on.

Shift mode meets setup with more than a nanosecond to spare, since its clock
is 10 ns. Its worst crossing runs from a lockup latch into the next slice's
first flop with 4,379.9 ps of slack at SS. Hold misses by 80.3 ps at SS and
97.1 ps at FF in shift mode, and by 83.8 and 100.4 ps in functional mode. The
worst hold paths in both modes start at the top's input ports and end inside
slice 0 (``fabric_req_ready[0]`` to ``fabric_req_valid_reg``,
``link_wr_data[237]`` to the write buffer SRAM's data input), which the top
feeds through its own west-column buffers with a zero minimum input delay.
None of the 22 violating hold endpoints that the shift report at SS lists
is a scan input (SI).

Not run: the flat sessions on a top with the chain change of commit 71548af
or the grids of commit cc4fbf9, neither of which has been routed.
