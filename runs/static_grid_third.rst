Static drop of both grids, third analysis
=========================================

This analysis solved both levels at SS with one boundary, the V6 vias where
the top's M7 lands on each slice's M6 pins, and added the two for each of the
eight slices. It ran on the routed databases of commit 1b2ff0b, the last whole
build, in the build area of ``make signoff`` at that commit: the slice's and
the top's ``6_final.odb`` with their ``6_final.sdc`` and the slice's SS view.
The workload activity is the one that the chain at commit 2a01b7f wrote in the
same area from the same RTL. The scripts are those of this change:

.. code-block:: text

   make grid-analysis POWER_SLICE_ODB=.../guard_slice/base/6_final.odb POWER_SLICE_SDC=.../6_final.sdc \
     POWER_TOP_ODB=.../guard_top/base/6_final.odb POWER_TOP_SDC=.../6_final.sdc \
     POWER_SLICE_LIB=.../views/guard_slice_ss.lib POWER_ACTIVITY_DIR=.../power
   make ir-peak (the same variables)
   make grid-analysis GRID_SPREAD=even, make ir-peak GRID_SPREAD=even (the same variables)

Each run took 14 to 16 minutes on two threads and held at most 5.4 GB.

Cause
-----

The second analysis fed the slice at the M7 landings, but in the top's solve
PSM ties every pin shape of a block to one node of the instance through
1 mOhm links and sinks the block's current there. The top's figure at a slice
was the voltage of that node, with up to 70 um of the slice's own M6 in every
path, so the M6 from the landings to the pin middles stood in both levels'
figures. Sign-off's slice check, fed along the whole pins, holds none of it.
The analysis also ran at TT against shares of the 0.70 V supply, while the
specification now solves the drop at SS with shares of 0.63 V.

Fix
---

``flow/common/grid_landings.tcl`` finds the landing vias in the top
database, 728 on each net of every slice, at the same offsets from every
slice's origin. The slice is fed at those vias. In a copy of the top the
slices' supply pins are cut from the grid and a sink cell sits on the M6
shape of every landing via. The report adds the top's worst drop at each
slice's vias to the slice's own worst drop and holds each rail to 19 mV scaled
to the run (15.2 mV at 1.0 times), and the top's own cells to the same figure.

Each sink draws the current that the slice's solve feeds through its via
(the default), or 1/728 of the slice's current (``GRID_SPREAD=even``). The
first is found from the slice solve's branch currents, and the landings carry
72.574 of the 72.575 mA that the slice draws:

.. code-block:: text

   grid_spread: VDD landings carry 72.574 mA of 72.575 mA, 0.00 to 19.34 times an even share
   grid_spread: VSS landings carry 72.574 mA of 72.575 mA, 0.00 to 19.75 times an even share

The vias over the register file (x = 6.38 and 7.98 um in the slice, y = 110
to 132 um) carry up to 19 times an even share, and those along the east edge
a quarter to a third of one.

Results
-------

The slice's own worst node is the register file ``u_write_buffer.u_macs.u_ram``
on both nets, 5.00 mV on VDD and 6.34 mV on VSS at 1.0 times, whatever the
spread. Figures in mV, the top's at the slice's worst landing via:

============= ========= ========= ========= ========= ========= ========= =========
Slice         Top VDD   Top VSS   Sum VDD   Sum VSS   Sum VDD   Sum VSS   Worse sum
              slice     slice     slice     slice     even      even      at 1.25x,
              spread    spread    spread    spread    spread    spread    slice, even
============= ========= ========= ========= ========= ========= ========= =========
``u_slice0``  13.53     13.83     18.53     20.18     9.00      11.06     25.22, 13.82
``u_slice1``  9.03      16.50     14.02     22.84     9.13      10.92     28.55, 13.65
``u_slice2``  14.36     12.90     19.35     19.24     9.04      11.11     24.19, 13.89
``u_slice3``  10.22     15.43     15.22     21.78     9.17      11.02     27.22, 13.77
``u_slice4``  14.90     10.60     19.90     16.95     9.09      11.15     24.88, 13.94
``u_slice5``  11.82     14.55     16.82     20.90     9.12      11.03     26.12, 13.79
``u_slice6``  16.16     10.45     21.16     16.80     9.13      11.12     26.45, 13.90
``u_slice7``  14.49     14.54     19.49     20.89     12.79     15.07     26.11, 18.84
============= ========= ========= ========= ========= ========= ========= =========

With the current spread as the slice's solve feeds it, every slice misses
15.2 mV on at least one rail, from 19.35 to 22.84 mV on its worse rail, and
``u_slice1`` is the worst. On the worse rail of every slice the worst landing
lies over the register file, at (6.38, 121.46) or (7.98, 115.68) to
(7.98, 126.48) um in the slice, where the register file's 9.8 mA reaches the
top through a few vias of one M7 pair. On the other rail three slices have it
over the MAC engine instead (x = 67.4 to 69.0 um, y = 88.7 to 94.5 um). Which rail suffers depends on where the slice's west edge falls against
the bump columns of each net, because the slice pitch (152.64 um) is not a
multiple of the 100 um bump pitch of a net. ``u_slice0`` beside the keep-out
is neither the best nor the worst.

With an even spread every slice is within 15.2 mV, the worst ``u_slice7`` on
VSS at 15.07 mV (18.84 mV at 1.25 times), where the east edge lies 44 um
beyond the last bump column (x = 1,225 um). With either spread the run at 1.25
times gives 1.25 times every figure of the run at 1.0 to within 0.01 mV, at
the same worst nodes.

The slice's solve holds its landings at one voltage, so it crowds the
register file's current into the vias above it, and the top's figure there is
too high. The even spread ignores that crowding, and the top's figure there is
too low. The drop that a cell sees lies between the two, and no coupled solve
has been made. Either way, the landings over the register file are where the
top's share is decided.

The top's own cells miss with either spread: VDD reaches 51.22 mV at the clock
tap buffer ``guard_clk_tap_5`` at (893.05, 290.79) um in the north band
(52.20 mV with the even spread).

.. code-block:: text

   u_slice1                       VSS    16.50    6.34   22.84   15.20  (218.80, 132.24)  u_write_buffer.u_macs.u_ram (216.08, 127.39) over
   grid_report: top's own cells VDD worst 51.22 mV at guard_clk_tap_5 (893.05, 290.79), over 15.20 mV
   grid_report: FAIL 16 figures over 15.20 mV: u_slice0 VDD 18.53 mV, u_slice0 VSS 20.18 mV, ...

Against the second analysis on the same databases (TT, each slice's current
at its pin middles, from ``make grid-analysis`` in the run record make signoff
at commit 2a01b7f on the 1b2ff0b builds):

=============================== ================ ================ ================
Figure (mV, 1.0 times)          second, TT       third, SS,       third, SS,
                                                 slice spread     even spread
=============================== ================ ================ ================
slice's own worst, VDD and VSS  4.50, 5.71       5.00, 6.34       5.00, 6.34
top's figure at the slices      10.37 to 12.00   9.03 to 16.50    4.01 to 8.73
per-slice sum, worse rail       16.08 to 17.71   19.35 to 22.84   10.92 to 15.07
limit of the sum                15.05            15.2             15.2
top's own cells, VDD            48.20            51.22            52.20
=============================== ================ ================ ================

The slice's own figure rises by 11%, although its current rises only from
71.7 to 72.6 mA. Its worst node is the register file, whose typical-only view
gives the same 6.18 mW at SS, and that is 11% more current from 0.63 V than
from 0.70 V.

Not run
-------

Sign-off's ``ir`` check was not run at SS on either level, and no trial of the
north-band grid or of denser M7 landings over the register file was built.
No solve couples the two levels, so the figure between the two spreads is not
known. No grid trial (``GRID_TRIAL_SLICE``, ``GRID_TRIAL_TOP``) was used, and
the databases carry the grids they were built with. ``make measure`` was not
run on these databases. Its drop rows were read from this run's
``ir_slices.json`` (slice spread) with the figures of its own test cases, and
all eight miss 15.2 mV there. ``make grid-report-check`` refused its three bad
cases, and ``make measure-selftest`` passed, including its new case of a drop
file solved at TT.

North band trial
----------------

Every node of the band's first row, at y = 290.79 um, dropped 15 to 52 mV on
VDD in the even-spread solve, while the row above it (y = 291.33 um) dropped
2.1 to 3.5 mV along the whole row. ``guard_clk_tap_5`` was only the largest
load on that row. The row's VDD rail lies 2.07 um above the slices' north
edge (288.72 um), and the slices' macro grid in ``flow/guard_top/pdn.tcl``
had a 2 um halo, so pdngen ended the top's M5 and M6 straps at 290.72 um,
0.07 um short of the rail, and put no via on it. The rail was fed only along
its length from far ends.

The halo is now 1 um on the north side. ``make grid-analysis
GRID_SPREAD=even GRID_TRIAL_TOP=flow/guard_top/pdn.tcl`` rebuilt the top's
grid on a copy of the 1b2ff0b top (12.5 minutes, 2 threads) and solved it
again:

.. code-block:: text

   grid_report: top's own cells VDD worst 7.38 mV at FILLER_643_23600 (1275.21, 174.15), within 15.20 mV
   grid_report: top's own cells VSS worst 8.30 mV at FILLER_2_23485 (1269.22, 1.08), within 15.20 mV
   grid_report: every slice within 15.20 mV on both rails

========================== ========================== ==========================
Even spread, 1.0 times     2 um halo                  1 um halo on the north
========================== ========================== ==========================
top's own cells, VDD       52.20 mV (tap 5)           7.38 mV (east edge)
worst slice sum            15.07 mV (u_slice7, VSS)   15.07 mV (u_slice7, VSS)
========================== ========================== ==========================

The slices' sums did not change, since no slice's worst landing lies in the
band. The trial rebuilt the grid only, so the placed rows
and cells are those of 1b2ff0b, and no design has been placed or routed on
the new grid yet.

Sign-off's ``ir`` check ran on the same grid trial (the 1b2ff0b top with its
grid rebuilt by ``GRID_TRIAL_TOP``), with ``signoff run signoff/guard_top.toml
--only ir`` at SS and the bumps as sources (923 s):

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 923 s
           fail pending/*: nothing fails under the pending row guard_top:ir: remove the row
   figures: ir_drop_pct=0.464 ir_drop_mv=2.921

The top's drop is 0.46% of 0.63 V against its 1.35% share, and the pending
row ``guard_top:ir`` is removed. The database was not routed again with the
new grid, so its signal wires may cross the added strap ends, and the whole
run of the next top must confirm the figure. With the current spread as the
slice's own solve feeds it, the same grid misses 15.2 mV on 15 of the 16
rails (14.02 to 22.84 mV), all at the top's landings over the register file.

Sign-off's ``ir`` check also ran on the routed 1b2ff0b slice at SS, fed over
its 52 M6 pin shapes on each rail (``signoff run signoff/guard_slice.toml
--only ir``, 2,616 s on a loaded machine):

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2616 s
           fail pending/*: nothing fails under the pending row guard_slice:ir: remove the row
   figures: ir_drop_pct=0.972 ir_drop_mv=6.123

The slice's drop is 0.97% of 0.63 V against its 1.00% share, with 0.18 mV
to spare, and the pending row ``guard_slice:ir`` is removed. The closure
changes add cells, so the margin must be watched on the next slice.

Denser landings
---------------

With the current as the slice's own solve feeds it, the worst landings lie
over the register file ``u_write_buffer.u_macs.u_ram``, whose current the
slice's 10 um M7 pitch gathers into a few vias. A trial halved the top's M7
pitch (``floorplan_m7_pitch`` 5.088 um in a copy of the 1b2ff0b floorplan
numbers, 1,456 landing vias a net on each slice against 728) and solved the
rebuilt grid with the slice spread (``GRID_TRIAL_TOP``, 1 um north halo):

.. code-block:: text

   grid_report: VDD slice's own worst 3.84 mV (share 6.30), top's worst landing 11.97 mV (share 8.51)
   grid_report: FAIL 2 figures over 15.20 mV: u_slice1 VSS 15.78 mV, u_slice6 VDD 15.80 mV

====================== ========================= =========================
Slice spread, 1.0 x    M7 pitch 10.176 um         M7 pitch 5.088 um
====================== ========================= =========================
slice's own worst      5.00 mV VDD, 6.34 mV VSS  3.84 mV VDD, 3.92 mV VSS
sums over 15.2 mV      15 of 16                  2 of 16
worst sum              22.84 mV (u_slice1 VSS)   15.80 mV (u_slice6 VDD)
top's own cells        5.93 mV VDD               5.48 mV VDD
====================== ========================= =========================

``flow/guard_top/floorplan.py`` now aims at a 5 um M7 pitch. On the larger
slice of the second closure pass it gives 4.992 um, a slice pitch of 154.752
um with 9.384 um channels, and a top die of 1,293.840 x 338.310 um. The two
rails still over 15.2 mV are not mended, and the M7 tracks the pairs take
from the top's routing over the slices (about 22%) have not been tried in a
route.
