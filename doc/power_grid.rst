Power and power grid
--------------------

Workload power
~~~~~~~~~~~~~~

The slice power comes from the bench's workload run (``test=workload``), in
which all eight slices take back-to-back protected writebacks while requests
are offered every cycle. The bench is built a second time with SAIF tracing
under a small wrapper (``flow/common/power_window.sv``) and is not changed. The
SAIF writer counts from time zero and ignores ``$dumpoff``, so you get the
window as the difference of two runs that stop 600 and 1,600 guard cycles after
the workload's generators start (803.2 to 1,693.2 ns, 1,001 cycles at 889 ps).
The buffers are full by then and the generators are still running. The full
run passes (``BENCH PASS``).

The flattened netlist keeps the RTL register names, so each register's toggle
rate and duty from the window are set on its output pin (``set_power_activity``
through ``sta::set_power_pin_activity``), and each input port gets its own
rate. OpenSTA propagates the rest through the logic. Synthesis numbers the bits
of an unpacked array as one vector, and those names are mapped back by the
array's word width. 18,460 of the 19,808 registers (93.2%) are annotated this
way. The other 1,348 (mostly ``u_line_tracker.slot_mask``,
``u_retry_list.older`` and ``u_write_buffer.state``) take the activity that
OpenSTA propagates to them. A slice net bit toggles 0.0885 times a cycle on
average in the window, the same in ``u_slice0`` and ``u_slice1``, and a net bit
of the top's own logic 0.0111 times.

The figures below are for the placed slice (``place_r2``, before the clock
tree) with wires estimated from the placement. The clock tree is not in them,
so the clock group is only the ideal clock's pins. The SRAMs have a typical
view only, so their figure is the same at both corners and is an estimate.

========================= ============ ============ ============================
Figure (mW)               TT, 0.70 V   SS, 0.63 V   Note
========================= ============ ============ ============================
total                     44.90        42.70
internal                  33.70        32.20
switching                 10.30        8.00
leakage                   0.90         2.47
SRAMs (Liberty)           18.80        18.80        41.9% and 44.0% of the total
slice with stated SRAMs   36.18        33.98        1.2 and 0.3 mW an SRAM
top, eight slices         359.5        341.9        with 0.30 mW of own logic
top with stated SRAMs     289.7        272.1
========================= ============ ============ ============================

The SRAM line holds three ``fakeram7_64x256`` at 3.15 mW each, the
``fakeram7_64x28`` at 3.16 mW and the ``fakeregfile_64x64`` at 6.18 mW, from
the kit's views. For the drop analysis the 64x256 and 64x28 count the stated
1.2 mW and 0.3 mW, and the register file keeps its Liberty figure. The top's
own logic (0.30 mW at TT) is taken from the placed top (``top_r3``) with its
registers annotated the same way. It was not run at SS.

Static drop
~~~~~~~~~~~

Both levels are solved with OpenROAD's ``analyze_power_grid`` at TT with the
power above, VDD at 0.70 V. Lower layers use the platform's resistances, and M8
and M9 take 8.4e-3 and 8.9e-3 from the extraction rules.

The slice is fed at its M6 supply pins where the top's M7 straps cross them
(VDD at 6.380 um east of the slice origin and every 10.176 um, VSS 1.6 um east
of each). This is the slice's share as the specification defines it, from the
M7 landings to the cells. With ``GRID_FEED=pins`` the slice is fed instead
every micrometre along each M6 pin, which is how the sign-off ``ir`` check
feeds a block. The top is fed at the bump points of
``signoff/guard_top.bumps.toml`` on its M9 straps (370 for VDD, 375 for VSS),
and each slice draws its power at its supply pins. The per-slice figure is the
top's drop at the slice plus the slice's own worst drop.

Note that the solver's own summary line gives 24.3 mW for the slice. It leaves
the SRAMs' Liberty power out of its total but still applies the stated-power
adjustment. The currents it solves add up to 52.7 mA, which is the 36.88 mW
that ``grid_analysis`` reports.

Where the slice draws its current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's cells draw 26.8 mW, 0.89 W/mm2 on average over the 107 x 281 um
east of the SRAM column. The MAC engine's round logic is far denser. The
region x = 36 to 90 um, y = 55 to 125 um (9% of the slice) draws 16.0 mW, 60%
of the cells' power, at 4.2 W/mm2, and single 10 x 10 um windows in it reach
10 W/mm2. The register file (``u_macs``) draws its Liberty figure of 6.18 mW
on 8.36 x 28 um, 26 W/mm2, through eighteen M4 pins on each net. Every grid
layer is sized for these two regions, not for the average.

Slice grid
~~~~~~~~~~

=============== =========== ============ ============ ========================================
Layer           Direction   Width (um)   Pitch (um)   Position
=============== =========== ============ ============ ========================================
M1              horizontal  0.018        0.54         rails on the row boundaries
M2              horizontal  0.018        0.54         on the M1 rails, joined along their length
M5              vertical    0.12         2.7          a pair just inside the first rows east of
                                                      the SRAM column (VSS centred at
                                                      x = 36.704 um), VDD 0.192 um east
M5, ``u_macs``  vertical    0.12         1.9          five pairs over the register file, one on
                                                      its middle (VDD centred at x = 5.26 um)
M6              horizontal  0.288        5.4          VSS centred at y = 2.28 + 5.4j, VDD
                                                      0.384 um north, the slice's supply pins
                                                      (52 on each net)
=============== =========== ============ ============ ========================================

The M2 rails connect to M5 through V2 to V4 stacks at every crossing, and the
SRAMs' M4 pins connect to the M5 straps that pass over them. The pitches come
from the analysis below.

* M5 at 2.7 um. Each rail feeds the two half rows beside it from the straps
  on either side. In the MAC engine's rows at 10.8 um the M1 rail alone
  sagged 17.6 mV.
  At 5.4 um with M2 joined to M1 the rail sagged 1.4 mV and the stack and
  strap network reached 2.6 mV, and at 2.7 um the rail sags about 0.3 mV and
  the worst cell drops 2.65 mV. Each M5 strap then carries a 2.7 um wide
  column of the MAC engine over at most 2.7 um to an M6 strap.
* M5 offset. The offset is taken from the rows, so that one pair always falls
  on the first rows beside the SRAM column. At the old offset that pair fell
  in the macro halo and crossed no rail, and the old grid's worst node
  (35.4 mV) sat at the unfed end of those rails.
* M6 at 5.4 um, 0.288 um wide. A 0.576 um M6 lowered the worst cell by only
  0.3 to 0.4 mV and the register file by 0.5 to 0.8 mV, for 11% more of the M6
  tracks, so it was not taken.
* Register file pairs. The solver sinks a macro's current at the middle of
  each of its pins, so the strap over the middle carries most of it. Five
  pairs, one over the middle, bring the register file from 6.38 to 4.49 mV
  (VDD, fed at the landings).

Results of the slice on this grid, placed slice ``slice_r4`` at 36.88 mW:

================================== ============ ============ ============ ============
Feed                               VDD (mV)     VSS (mV)     Cells only   Share (mV)
================================== ============ ============ ============ ============
M7 landings                        4.49         5.82         2.65, 2.56   2.10
every micrometre of each M6 pin    2.93         2.90         2.03, 1.98   2.10
================================== ============ ============ ============ ============

The worst node on both nets is the register file. The worst cells lie in the
MAC engine at (57.1, 98.0) um on VDD and (73.0, 96.1) um on VSS. The slice's
cells meet the share when fed along the pins and miss it by about 0.5 mV when
fed at the landings. The register file misses it both ways.

The grid takes this share of the track length on each routing layer (a track
counts as taken wherever a minimum-width wire on it would break the spacing to
a supply wire or via pad):

========= ================= =================
Layer     Old grid (%)      Present grid (%)
========= ================= =================
M2        0.15              12.25
M3        0.29              1.19
M4        0.48              2.01
M5        3.56              14.23
M6        7.11              14.36
========= ================= =================

M2 gives up one of its seven tracks in each row to the rail. M5 and M6 keep
about 86% of their tracks for the MAC engine's rotation wiring, against 96%
and 93% before. Whether that is enough is known only after the slice is
routed on this grid.

Top grid
~~~~~~~~

======= =========== ============ ============ ============================================
Layer   Direction   Width (um)   Pitch (um)   Position
======= =========== ============ ============ ============================================
M1, M2  horizontal  0.018        0.54         rails of the top's own rows
M5      vertical    0.12         5.4          over the top's own rows
M6      horizontal  0.288        5.4          over the top's own rows
M7      vertical    0.544        10.176       VDD at x = 3.5 + 10.176i, VSS 1.6 um east
M8      horizontal  2.0          12.5         VDD at y = 9.5 + 12.5j, VSS 6 um north
M9      vertical    2.0          50           four straps a net under each bump column,
                                              3.4 um apart, VDD centred 1.7, 5.1, 8.5 and
                                              11.9 um west of the column, VSS as far east
======= =========== ============ ============ ============================================

M7 is the top's signal layer and is left as it was. M8 and M9 carry only
power, so they are sized for drop alone within the deck's 2.0 um maximum
width. The bumps' feed points, 5 um from the column, land on the second strap
out, and the other three of each net are tied to it by every M8 crossing.
``flow/guard_top/pdn.tcl`` stops if a change of numbers moves that strap away
from the feed points.

* M9. The slices draw 1.31 uA/um2 on average, so a bump feeds about 6.6 mA
  into its net's M9 and sends half of it up to 50 um each way along the
  column. A 1.6 um strap (0.22 ohm/um) drops about 18 mV over that span, and
  8 um of M9 a net (0.045 ohm/um) about 3.6 mV.
* M8 at 12.5 um, 2.0 um wide. Each M8 strap carries a 12.5 um band of the
  slices' current up to 25 um to the nearest M9 of its net, about 0.9 mV,
  against 2.2 mV for 1.6 um straps at 25 um.

Results of the top at the workload's power, each slice drawing 36.88 mW, on
a copy of the placed top (``top_r3``):

============================================== ============ ============ ============
Top grid                                       VDD (mV)     VSS (mV)     Share (mV)
============================================== ============ ============ ============
old grid (M8 1.6 um at 25 um, M9 1.6 um)       23.48        31.26        12.95
M8 2.0 um at 12.5 um, one 8.0 um M9 a net      12.52        11.00        12.95
present grid (four 2.0 um M9 straps a net)     13.36        11.97        12.95
five 2.0 um M9 straps a net                    13.22        11.82        12.95
============================================== ============ ============ ============

One 8.0 um strap a net is wider than the deck allows (M9.W.5, 2.0 um). Split
into four straps it carries less, because only the second strap is fed and
the others reach it only at the M8 crossings, so the present grid misses the
share on VDD by 0.41 mV. A fifth strap gains 0.14 mV, which shows that M9 is
no longer the main term.

========== ============= =============== ============ ===========
Slice      Top (mV)      Slice (mV)      Sum (mV)     Sum (%)
========== ============= =============== ============ ===========
u_slice0   12.06         5.82            17.88        2.55
u_slice1   12.69         5.82            18.51        2.64
u_slice2   12.57         5.82            18.40        2.63
u_slice3   13.09         5.82            18.91        2.70
u_slice4   13.08         5.82            18.90        2.70
u_slice5   13.21         5.82            19.03        2.72
u_slice6   13.14         5.82            18.97        2.71
u_slice7   13.36         5.82            19.18        2.74
========== ============= =============== ============ ===========

Slice 0 beside the keep-out is the best of the eight, not the worst. No slice
meets the 15.2 mV budget.

In the top the solver sinks each slice's current at the middle of each of its
M6 pins, so up to 70 um of the slice's own M6 lies in every path. That path
holds most of the top's figure. With M6 made ideal in the top's solve (on the
grid with one 8.0 um M9 strap a net), the slices drop 1.4 to 1.7 mV at the top
(VDD 3.70 mV, VSS 1.63 mV overall, both at the top's own rows). The true top
figure lies between the two. The sign-off check of the top sees the slice
through the same abstract and will probably read high in the same way.

Running the analysis
~~~~~~~~~~~~~~~~~~~~

You run ``make power-slice`` for the power table and ``make grid-analysis`` for
the drops. ``make grid-analysis`` writes ``build/measure/ir_slices.json`` and
exits non-zero when either level is over its share. Set
``GRID_TRIAL_SLICE=flow/guard_slice/pdn.tcl`` (and ``GRID_TRIAL_TOP`` for the
top) to replace the database's grid with the present one on a copy before the
solve, because the placed databases in the build area still hold the grid they
were built with. ``GRID_FEED=pins`` feeds the slice along its pins.
``make grid-tracks`` gives the share of tracks that the slice grid takes.

Two checks guard the reports. ``make grid-report-check`` feeds the report a
drop of 2.5 mV against the slice's 2.1 mV and passes only when the report
refuses it. ``make grid-tracks-check`` passes only when the track report
refuses a shape file that was cut short.

Grid description
~~~~~~~~~~~~~~~~

Both grids are built by pdngen from ``flow/guard_slice/pdn.tcl`` and
``flow/guard_top/pdn.tcl``, whose numbers for the top stand in
``flow/guard_top/grid.tcl``. The positions below are those of the routed
databases of commit 1b2ff0b, listed with ``flow/handoff/grid_listing.tcl``
(``make grid-listing``), which reads each ``6_final.odb`` and prints the
special nets' wires and via arrays by layer. Coordinates are wire centres in
um from the level's own origin (the lower-left corner of its die). The grid
scripts have not changed since that commit.

Each pair of straps is VSS and VDD side by side, so a pitch is that of one
net. The slice's grid lies on M1 to M6, which it shares with the cells and
the signal routing. The top routes signals on M2 to M7, so M8 and M9 carry
power only.

Slice grid as built:

======= =========== =========== =========== ===================================================
Layer   Direction   Width (um)  Pitch (um)  Position
======= =========== =========== =========== ===================================================
M1      horizontal  0.018       0.54        rails on the row boundaries, VSS at
                                            y = 1.08 + 0.54j, VDD at y = 1.35 + 0.54j
M2      horizontal  0.018       0.54        on the M1 rails
M5      vertical    0.12        2.7         VSS at x = 1.604 + 2.7k (k = 0 to 51), VDD 0.192 east;
                                            the pair at x = 36.704 is the first on the rows east
                                            of the SRAM column
M5      vertical    0.12        1.9         five pairs over ``u_macs`` (y = 107.8 to 135.5), VSS
                                            at x = 1.268 + 1.9k (k = 0 to 4), VDD 0.192 east, in
                                            place of the core pairs there
M6      horizontal  0.288       5.4         VSS at y = 2.280 + 5.4j (j = 0 to 51), VDD 0.384
                                            north, from x = 1.08 to 141.372
======= =========== =========== =========== ===================================================

The M5 offset is computed by ``pdn.tcl`` from the rows, which is why it is
given here as built. M3 and M4 hold only the pads of the via stacks.

======= =================================== =================================================
Vias    Cuts                                Where
======= =================================== =================================================
V1      one row along each rail, 0.036 um   M1 to M2 over the whole rail length
        cut pitch
V2      3 cuts at 0.036 um                  M2 to M5 stacks at every crossing of a rail and
V3      2 cuts at 0.052 um                  an M5 strap (23,205 on VDD, 23,221 on VSS)
V4      2 cuts at 0.058 um
V5      2 cuts at 0.058 um                  M5 to M6 at every crossing (2,709 on each net)
======= =================================== =================================================

The SRAMs' M4 supply pins connect to the M5 straps that pass over them.

The slice's supply pins are its M6 straps: 52 on VDD and 52 on VSS, each
0.288 um wide and 140.292 um long, the full width of the core. The LEF
abstract gives them as its only supply pins.

Top grid as built:

======= =========== =========== =========== ===================================================
Layer   Direction   Width (um)  Pitch (um)  Position
======= =========== =========== =========== ===================================================
M1, M2  horizontal  0.018       0.54        rails of the top's own rows, VSS at
                                            y = 0.54 + 0.54j, VDD at y = 0.81 + 0.54j
M5      vertical    0.12        5.4         over the top's own rows, VSS at x = 0.732 + 5.4k,
                                            VDD 0.192 east
M6      horizontal  0.288       5.4         over the top's own rows, VSS at y = 1.053 + 5.4j,
                                            VDD 0.384 north
M7      vertical    0.544       10.176      over the whole top, VDD at x = 3.5 + 10.176i
                                            (i = 0 to 125), VSS 1.6 east
M8      horizontal  2.0         12.5        die edge to die edge, VDD at y = 9.5 + 12.5j
                                            (j = 0 to 25), VSS 6.0 north
M9      vertical    2.0         3.4 in a    a group under each bump column x = 25 + 50i:
                                group, 50   VDD at 11.9, 8.5, 5.1 and 1.7 west of the column,
                                between     VSS at 1.7, 5.1, 8.5 and 11.9 east of it
                                groups
======= =========== =========== =========== ===================================================

M9 holds 104 VDD straps and 100 VSS straps. The last VDD group, at
x = 1,275 um, lies beyond the last bump column and has no bump of its own.
Because the slice pitch is 15 M7 pitches, the M7 straps cross every slice at
the same offset (VDD 6.380 um east of the slice origin).

======= =================================== =================================================
Vias    Cuts                                Where
======= =================================== =================================================
V1 to   as in the slice                     rails, stacks and M5 to M6 of the top's own rows
V5
V6      2 x 3 cuts at 0.34 x 0.08 um        M6 to M7 in the top's rows and on every slice's
                                            M6 pins (7,650 arrays on VDD, 7,643 on VSS)
V7      7 x 26 cuts at 0.078 um             M7 to M8 at every crossing (3,256 and 3,253)
V8      18 x 17 cuts at 0.114 um            M8 to M9 at every crossing (2,688 and 2,584)
======= =================================== =================================================

The V6 and V8 cut pitches are set in ``grid.tcl`` (``grid_m6_m7_cut_pitch``
and ``grid_m8_m9_cut_pitch``), because pdngen's default arrays break the
kit's via spacing. V7 keeps pdngen's default.

Bumps
^^^^^

The bumps stand on a 50 um grid at x = 25 + 50i (i = 0 to 24) and
y = 25 + 50j (j = 0 to 5). A site is VDD where i + j is even and VSS where it
is odd, and site (0, 0) falls in the PLL keep-out and is left out, which
leaves 74 VDD and 75 VSS bumps. Each bump is a 16 um pad that feeds its own
net's second M9 strap out, 5 um from the column (west for VDD, east for VSS),
at five points 4 um apart (y - 8 to y + 8 um). The feed points are listed in
``signoff/guard_top.bumps.toml``, which ``flow/common/bumps.py`` writes from
the top's floorplan and ``grid.tcl``.

The keep-out is 50 x 50 um at the south-west corner and is blocked with a
2 um margin. The top's floorplan check (``flow/guard_top/check_grid.tcl``)
found no supply shape over the keep-out or its margin on the 1b2ff0b top, and
VDD and VSS each passed ``check_power_grid`` there.

The top's own supply pins are its M9 straps and the ends of its M8 straps at
the die edge: 204 VDD and 196 VSS pin shapes on M9, and 48 of each on M8.
