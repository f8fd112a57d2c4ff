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

Both levels are solved with OpenROAD's ``analyze_power_grid`` at SS, with VDD
at 0.63 V and the power of the SS libraries. Lower layers use the platform's
resistances, and M8 and M9 take 8.4e-3 and 8.9e-3 from the extraction rules.

The two solves share one boundary, the V6 vias where the top's M7 straps land
on each slice's M6 pins. ``flow/common/grid_landings.tcl`` finds them in the
top database: 728 on each net of every slice, at the same offsets from each
slice's origin (VDD at x = 6.380 um and every 10.176 um, VSS 1.6 um east of
each, on every M6 pin). The analysis stops if two slices see different
landings, because one slice solve then cannot stand for all eight.

* The slice is fed at those vias, each an ideal source on the M6 pin under
  its via.
* The top is fed at the bump points of ``signoff/guard_top.bumps.toml`` on its
  M9 straps (370 for VDD, 375 for VSS) and solved down to the same vias. In a
  copy of the top database the slices' supply pins are cut from the grid, and
  a sink cell on the M6 shape of every landing via draws the share of the
  slice's current that the slice's own solve feeds through that via.

So the slice's M6 pins stand in the slice's solve only, and the V6 vias and
everything above them in the top's only. The sink cells are needed because
PSM ties every pin shape of a block to one node of the instance and sinks the
block's current there. The top's solve would then treat a slice as ideal
between the middles of its pins and carry its current along up to 70 um of M6
inside the abstract.

The slice's solve writes every branch current, and
``flow/common/grid_spread.py`` sums the current that leaves the M6 nodes fed
by each via, taken as the solver takes them (the nodes under the via, or else
the nearest one). The shares must add up to the current that the slice draws,
within 2%, or the analysis stops. With ``GRID_SPREAD=even`` each via draws
1/728 of the slice's current instead.

For each slice and rail the analysis adds the top's worst drop at that slice's
landing vias to the slice's own worst drop. The two nodes need not lie above
each other, so the sum errs on the high side. The top's own cells outside the
slices are held to the whole budget, because no slice drop adds to them. Note
that the slice's solve holds all its landings at one voltage, while in the
top's solve they differ across a slice, so the shares are those of an ideal
top.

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
  sags 17.6 mV.
  At 5.4 um with M2 joined to M1 the rail sags 1.4 mV and the stack and
  strap network reaches 2.6 mV, and at 2.7 um the rail sags about 0.3 mV and
  the worst cell drops 2.65 mV. Each M5 strap then carries a 2.7 um wide
  column of the MAC engine over at most 2.7 um to an M6 strap.
* M5 offset. The offset is taken from the rows, so that one pair always falls
  on the first rows beside the SRAM column. A pair in the macro halo crosses
  no rail, and the rails it should feed then hold the worst node at their
  unfed end (35.4 mV).
* M6 at 5.4 um, 0.288 um wide. A 0.576 um M6 lowers the worst cell by only
  0.3 to 0.4 mV and the register file by 0.5 to 0.8 mV, for 11% more of the M6
  tracks.
* Register file pairs. The solver sinks a macro's current at the middle of
  each of its pins, so the strap over the middle carries most of it. Five
  pairs, one over the middle, bring the register file from 6.38 to 4.49 mV
  (VDD, fed at the landings).

The second grid analysis sizes the grid at TT on the placed slice
``slice_r4`` at 36.88 mW, against a share of 0.30% of 0.70 V, smaller than
the present one:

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
Layer     First grid (%)    Present grid (%)
========= ================= =================
M2        0.15              12.25
M3        0.29              1.19
M4        0.48              2.01
M5        3.56              14.23
M6        7.11              14.36
========= ================= =================

M2 gives up one of its seven tracks in each row to the rail. M5 and M6 keep
about 86% of their tracks for the MAC engine's rotation wiring, against 96%
and 93% with the grid of the first analysis. The slice is routed on this grid,
and sign-off reads its drop at 0.94% of 0.63 V at SS (the d8e0abc builds,
``runs/signoff_sixth.rst``).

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

M7 is the top's signal layer, and the drop analysis does not resize it. M8
and M9 carry only power, so they are sized for drop alone within the deck's
2.0 um maximum width. The bumps' feed points, 5 um from the column, land on the second strap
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

The second analysis sizes the top's grid at TT with each slice drawing
36.88 mW, on a copy of the placed top (``top_r3``), against a share of 1.85%
of 0.70 V. It sinks each slice's current at the middle of its M6
pins:

============================================== ============ ============ ============
Top grid                                       VDD (mV)     VSS (mV)     Share (mV)
============================================== ============ ============ ============
M8 1.6 um at 25 um, M9 1.6 um                  23.48        31.26        12.95
M8 2.0 um at 12.5 um, one 8.0 um M9 a net      12.52        11.00        12.95
present grid (four 2.0 um M9 straps a net)     13.36        11.97        12.95
five 2.0 um M9 straps a net                    13.22        11.82        12.95
============================================== ============ ============ ============

One 8.0 um strap a net is wider than the deck allows (M9.W.5, 2.0 um). Split
into four straps it carries less, because only the second strap is fed and
the others reach it only at the M8 crossings, so the present grid misses the
share on VDD by 0.41 mV. A fifth strap gains 0.14 mV, which shows that M9 is
not the main term.

The present grids were solved at SS on the routed databases of commit 1b2ff0b
(run record Static drop of both grids, third analysis). Each slice draws
45.72 mW and the top's own cells 4.15 mW at the workload's power. The slice's
own worst node is the register file ``u_write_buffer.u_macs.u_ram`` on both
nets, 5.00 mV on VDD and 6.34 mV on VSS, 0.04 mV over the slice's share. The
sums in mV, at 1.0 times, are:

============================== =========== =========== =========== ===========
Slice                          VDD, slice  VSS, slice  VDD, even   VSS, even
                               spread      spread      spread      spread
============================== =========== =========== =========== ===========
``u_slice0``, beside keep-out  18.53       20.18       9.00        11.06
``u_slice1``                   14.02       22.84       9.13        10.92
``u_slice2``                   19.35       19.24       9.04        11.11
``u_slice3``                   15.22       21.78       9.17        11.02
``u_slice4``                   19.90       16.95       9.09        11.15
``u_slice5``                   16.82       20.90       9.12        11.03
``u_slice6``                   21.16       16.80       9.13        11.12
``u_slice7``                   19.49       20.89       12.79       15.07
============================== =========== =========== =========== ===========

With the current at each via as the slice's own solve feeds it, no slice holds
15.2 mV. The vias over the register file then carry up to 19 times an even
share, since the slice's solve holds every landing at one voltage and the
register file's 9.8 mA takes the shortest path up. On every slice's worse rail
the top's worst landing sits there, 13.8 to 16.5 mV down, at x = 6.38 um (VDD)
or 7.98 um (VSS) in the slice. With an even spread every slice holds 15.2 mV,
and the worst is ``u_slice7`` on VSS, whose east edge lies 44 um beyond the
last bump column (x = 1,225 um). The drop that a cell sees lies between the
two spreads, because the top's own resistance would move some of the register
file's current to other vias. At 1.25 times every figure is 1.25 times larger,
against 19 mV. ``u_slice0`` beside the keep-out is neither the best nor the
worst.

The top's own cells miss the limit on VDD with either spread: 51.22 mV at the
clock tap buffer ``guard_clk_tap_5`` at (893.05, 290.79) um in the north band
(52.20 mV with the even spread).

Note that the solver's own summary line gives 33.1 mW for the slice. It leaves
the stated SRAMs' Liberty power out of its total but still applies the
stated-power adjustment. The currents that it solves add up to the 45.72 mW
that ``grid_analysis`` reports.

Running the analysis
~~~~~~~~~~~~~~~~~~~~

You run ``make power-slice`` for the power table, ``make grid-analysis`` for
the drops at the workload's power and ``make ir-peak`` for the same analysis
at 1.25 times (``GRID_SCALE=1.25``). These variables choose the inputs:

======================== ===================================================================
Variable                 Meaning
======================== ===================================================================
``POWER_SLICE_ODB``      slice database and its constraints (``POWER_SLICE_SDC``)
``POWER_TOP_ODB``        top database and its constraints (``POWER_TOP_SDC``)
``POWER_SLICE_LIB``      the slice's SS timing view, read for the top's power
``POWER_ACTIVITY_DIR``   the workload's activity, ``build/power`` from ``make power-activity``
``GRID_SCALE``           multiple of the workload's power, 1.0 by default
``GRID_SPREAD``          ``slice`` (the default) or ``even``, each slice's current at its vias
``GRID_TRIAL_SLICE``     a grid script built on a copy of the slice before the solve
``GRID_TRIAL_TOP``       the same for the top
``POWER_THREADS``        threads of each solve, 2 by default
======================== ===================================================================

Each run writes ``grid_report.json`` in ``build/power/grid_x<scale>_slice``,
or in ``build/power/grid_x<scale>`` with the even spread, and a run at 1.0
times also writes ``build/measure/ir_slices.json``, which ``make measure``
reads. The target fails when a slice's sum or the top's own cells are over the
limit on either rail, and when a figure cannot be computed: a missing or
unparsed file, a slice without all its landing nodes in the top's solve, or
slices with different landings. A run holds at most about 5.5 GB, in the top's
solve. Set ``GRID_TRIAL_SLICE=flow/guard_slice/pdn.tcl`` (and
``GRID_TRIAL_TOP`` for the top) to replace a database's grid with the present
one on a copy before the solve. ``make grid-tracks`` gives the share of tracks
that the slice grid takes.

Two checks guard the reports. ``make grid-report-check`` runs the report on a
good case first and then on two bad ones: a slice drop of 11.0 mV on VDD
beside a top drop of 5.0 mV, 16.0 mV against 15.2 mV, and a top solve without
the VSS landings of ``u_slice5``. It then gives ``grid_spread.py`` branch
currents whose landings carry 4.0 of the 8.0 mA drawn. It passes only when all
three are refused.
``make grid-tracks-check`` passes only when the track report refuses a shape
file that was cut short.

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
