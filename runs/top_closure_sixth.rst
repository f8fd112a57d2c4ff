Sixth top closure trial: lockup latches on the slice feeds
==========================================================

This trial builds the top of commit f8a74d6 on the timing views of the
1127bb8 slice's global routes (``make views-slice VIEW_STAGE=5_1_grt``), so
it sees the link write stage, the new slice input budgets and ``err_ready``
on the configuration bus, but neither the sixth nor the seventh slice RTL
change. Its own change is in ``flow/guard_top/clock_tree.tcl``: each slice's
lockup latches now hang on that slice's feed buffer, ahead of the tap delay
chains, in place of a tap. On a tap they opened about 900 ps after the
falling edge at SS, and in the fifth trial the path from them to the next
slice's ``scan_in`` missed by 44.9 ps in the functional mode.

The trial ran ``make synth-top place-top cts-top`` on four threads beside
the slice's detailed route. Its global route was stopped at its start by a
memory guard when the machine had under 2.5 GB left, so the figures end at
the tree. They are the flow's own, on two corners at once.

.. code-block:: text

   clock_tree: 128 lockup latches on their slices' feeds
   cts: balanced slow slice pins 417.7 417.3 416.8 416.4 415.8 415.4 415.0 414.6, spread 3.0 ps
   clock_arrival: repaired max top registers 4794 mean 798.9 min 205.6 max 853.0 ps
   stage: cts before repair slow setup WNS -119.1 TNS -4328.9 hold WNS -75.5 TNS -2887.1 ps
   stage: cts after repair slow setup WNS -26.1 TNS -210.1 hold WNS 26.4 TNS 0.0 ps
   stage: cts after repair fast setup WNS 33.3 TNS 0.0 hold WNS 9.7 TNS 0.0 ps

=========================================== ===================== =====================
Stage                                       Fifth trial           Sixth trial
=========================================== ===================== =====================
slice clock pins at SS                      401 to 404 ps         414.6 to 417.7 ps
hold buffers of the tree's repair           2,197                 4,625
after the tree's repair, SS setup WNS, TNS  -59.2, -4,796 ps      -26.1, -210.1 ps
after the tree's repair, FF hold WNS        -15.6 ps              +9.7 ps
=========================================== ===================== =====================

Setup after the tree reads 33 ps better and hold passes at both corners in
the flow's figures, though the two trials ran on views of different slices
(the fifth on those of commit 1b2ff0b), so the latch change is not the only
difference. The hold buffers doubled. The repair found 4,036
hold endpoints, the worst a scan hop into ``u_guard_registers.cfg_addr[0]``
(-75.5 ps), and which of the 4,625 buffers serve scan hops, the lockup
latches or the slice pins was not counted. The latches' clock pins now
arrive at about 404 ps at SS, against a mean of 799 ps at the top's
registers. Whether the path to the next slice's ``scan_in`` passes was not
timed, because the trial did not reach global route.
