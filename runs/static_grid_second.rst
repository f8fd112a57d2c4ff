Static drop of both grids, second analysis
==========================================

The slice's sign-off ``ir`` check on the routed slice had reported 5.66% on
VDD (39.6 mV at a hold buffer at (36.7, 31.6) um, just east of ``u_wbuf0``)
against its 0.30% share. This analysis found why, rebuilt both grids and
sized them. Every slice figure below is from a copy of the placed slice of the
frozen RTL (``slice_r4``, ``3_6_place_repair_timing.odb``) and every top
figure from a copy of the placed top (``top_r3``), solved with
``analyze_power_grid`` at TT in a session of its own per run. The slice draws
36.88 mW and each slice of the top the same.

Cause
-----

The flow grid's first M5 pair (x = 34.68 and 34.87 um) fell inside the 1 um
halo east of the SRAM column, where there are no rows. It crossed no rail, so
every rail beside the three 64x256 SRAMs ran from x = 36.5 um to its first via
stack at x = 45.67 um with nothing at its west end. On the flow grid the worst
node sits at that end, beside ``u_wbuf1``:

.. code-block:: text

   PHY_EDGE_ROW_380_2_Left_647,VDD,M1,36.5580,103.9500,0.664626
   grid_report: slice VDD worst drop 35.37 mV (5.053%), over the 2.10 mV share
   grid_report: slice VSS worst drop 36.57 mV (5.224%), over the 2.10 mV share

Along that row the rail falls from 0.6877 V at the stack (x = 46.1 um) to
0.6646 V at its west end, 23 mV over 9.2 um. The via stack itself was already
12 mV down, because the second cause sits behind the first. The MAC engine
draws 16.0 mW of the cells' 26.8 mW in x = 36 to 90 um, y = 55 to 125 um, at
4.2 W/mm2 (up to 10 W/mm2 in 10 x 10 um windows), not the 1.1 W/mm2 of the
hand estimate. At 10.8 um a rail in its middle sagged 17.6 mV between two
stacks. A third hot spot was the register file (``u_macs``, 6.18 mW), whose
8.8 mA per net reached M5 through a single strap pair. Fed along its pins as
the sign-off check feeds it, the flow grid gives 33.75 mV at the same place
(x = 36.6 um), which agrees with the sign-off's 39.6 mV beside ``u_wbuf0`` on
the routed slice.

Fix
---

The slice's M5 offset is now taken from the rows, so a pair always falls on
the first rows beside the SRAM column. That alone brought the worst drop from
35.4 to 29.2 mV and moved it into the MAC engine. The pitches were then sized
for the MAC engine: M2 rails joined to M1, M5 at 2.7 um, M6 at 5.4 um. Five M5
pairs of the register file's own, one over its middle, carry its current.

The top's M9 was the largest term of the top's drop, since each net's strap
carries its bumps' current 50 um along the column. Each net now has four
2.0 um M9 straps, 3.4 um apart, under each bump column, and M8 pairs are
2.0 um wide at 12.5 um.

=============================================== =========== =========== ============ ======== ========
Slice trial (fed at the M7 landings)            VDD (mV)    VSS (mV)    Cells only   M5 (%)   M6 (%)
=============================================== =========== =========== ============ ======== ========
flow grid                                       35.37       36.57       35.37, 36.57 3.56     7.11
flow grid, fed along the pins                   33.75       33.27       33.75, 33.27 3.56     7.11
M5 pair on the first rows                       29.20       26.40       29.20, 26.40 3.56     7.11
and M2 rails, M5 at 5.4, M6 at 5.4 um           13.17       16.09       4.57, 4.50   7.11     14.36
and M5 at 2.7 um                                6.38        7.73        2.74, 2.62   13.95    14.36
and register file pairs at 2.0 um               4.94        5.71        2.74, 2.62   13.98    14.36
and M6 0.576 um wide (not taken)                4.46        4.88        2.48, 2.25   13.99    24.98
``flow/guard_slice/pdn.tcl``                    4.49        5.82        2.65, 2.56   14.23    14.36
``flow/guard_slice/pdn.tcl``, fed along pins    2.93        2.90        2.03, 1.98   14.23    14.36
=============================================== =========== =========== ============ ======== ========

From the M5 pair onwards the worst node is the register file on both nets.
M2 goes from 0.15% to 12.25% of its track length, M3 and M4 stay under 2.1%.

=============================================== =========== =========== =================
Top trial (fed at the bumps)                    VDD (mV)    VSS (mV)    Slices (mV)
=============================================== =========== =========== =================
flow grid (M8 1.6 um at 25 um, M9 1.6 um)       23.48       31.26       26.31 to 31.26
M8 2.0 um at 12.5 um, one 8.0 um M9 a net       12.52       11.00       11.17 to 12.52
the same, slices' M6 made ideal in the solve    3.70        1.63        1.36 to 1.74
four 2.0 um M9 straps a net (present grid)      13.36       11.97       12.06 to 13.36
five 2.0 um M9 straps a net (not taken)         13.22       11.82       11.96 to 13.22
=============================================== =========== =========== =================

The single 8.0 um M9 strap is wider than the deck's 2.0 um (M9.W.5), so the
present grid carries the same width as four straps. Only the second strap is
fed, and the others reach it at the M8 crossings, so the present grid is
0.41 mV over the top's share on VDD. A fifth strap gained 0.14 mV. The present
top grid passes the keep-out check and ``check_power_grid`` on both nets.

In the top the solver sinks each slice's current at the middle of each M6
pin. With the slices' M6 made ideal the slices drop under 1.8 mV at the top,
so most of the top's figure is the path along the slice's own M6 inside the
abstract, which the slice's own figure already covers from the landings.

Other findings
--------------

The grid trials now run in a session of their own and write a database. The
first analysis rebuilt the grid inside the power session, where its power rose
from 36.2 to 83.0 mW. A rebuild that keeps the old supply pins also loses
straps, because pdngen leaves out any strap that lands on one. In this
analysis that dropped every M6 strap of a slice trial at the old offset, and
the top's M9 straps at the old centre. Both trial scripts now remove the pins
with the grid. With four
``add_pdn_stripe`` commands on M9, pdngen built the straps of the first and
third only, at 3.0 and at 3.4 um steps. One command that repeats each net in
its net list builds all eight.

One slice run of this analysis stopped with ``[ERROR STA-0341] incomplete
command at end of file`` after ``grid_analysis.tcl`` was edited while the
session ran. OpenSTA's ``source`` reads a script a command at a time, so a
script must not be changed under a running session. The first top session's
identical error probably had the same cause.

Global route on the new slice grid
----------------------------------

The new slice grid was then built on the clock-tree database of the
frozen-RTL rebuild (``make signoff`` at commit 45aab87, ``4_cts.odb``) in
place of the flow grid, and ORFS global routing ran on it with the slice's
own ``global_route.tcl`` (four threads, 14 minutes). It ended with no
overflow. M2 lost 16% of its routing resource to the rails, and total usage
rose from 36.6% to 40.5%:

========== ================= ================= ================= =================
Layer      Resource, old     Usage, old        Resource, new     Usage, new
========== ================= ================= ================= =================
M2         717,592           46.8%             599,478           48.6%
M3         1,041,390         52.4%             975,680           54.6%
M4         941,958           31.1%             905,195           35.9%
M5         986,644           40.5%             888,406           46.8%
M6         694,579           4.5%              650,860           9.8%
total      4,382,163         36.6%             4,019,619         40.5%
========== ================= ================= ================= =================

Wire length grew from 1,129,424 to 1,146,788 um. Detailed routing on the new
grid has not run.

Not run
-------

No detailed route, DRC or sign-off ran on the new grids, and the slice's I/O pins on M5 at its south
and north edges now meet a strap pair every 2.7 um about 1 um inside the die.
Neither the sign-off ``ir`` check nor ``make grid-analysis`` end to end was
run (its steps were run one by one with the same scripts). The top was solved
with the slice abstract of the old grid, whose M6 pins are 10.8 um apart.

No grid meets the slice's share. Its cells reach 2.65 mV fed at the landings
and 2.03 mV fed along the pins. The register file reaches 5.82 mV, and its
figure rests on a typical-only abstract and on the solver sinking its current
at the middle of each pin, so it is an estimate. The top misses its share on
VDD by 0.41 mV, and most of its figure is the slice abstract's M6 path to the
slice's middle. Denser M7 landings over each slice's SRAM column and a top
model that spreads each slice's current over its landings are the next steps.
