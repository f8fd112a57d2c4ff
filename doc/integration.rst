Rigel-LG integration notes
==========================

Rigel-LG (``guard_top``) is one hardened block of 1,276.128 x 332.640 um whose
south edge faces the die-to-die PHYs, with its eight guard slices in one row
along that edge. These notes give what you need to place it, clock it, power
it and time its ports, and what the hand-off views do not show. The ports and
their behaviour are in the Rigel-LG interface document.

Every layout figure here comes from the databases of commit 1b2ff0b, the
latest build routed at both levels. The present design differs from that
build in the top's clock tree, the scan port placement and seven RTL changes,
so the final build will change the clock figures below. Each table names the
run that made its figures.

Pins
----

================================= ========= ======== ==================================================
Ports                             Edge      Layer    Position
================================= ========= ======== ==================================================
``link_*``                        south     M5       directly below the matching pin of their slice
``fabric_*``                      north     M5       directly above the matching pin of their slice
``scan_in[15:0]``                 north     M5       above the scan inputs of ``u_slice0``
``scan_out[15:0]``                north     M5       above the scan outputs of ``u_slice7``
``scan_out[16]``                  north     M5       above the west end of ``u_slice7``
``scan_in[17:16]``,               north     M5       above the west column
``scan_out[17]``
``guard_clk``                     north     M5       midway between the clock pins of ``u_slice0``
                                                     and ``u_slice7``, over the channel between
                                                     ``u_slice3`` and ``u_slice4``
``fabric_clk``, resets,           west      M4       from y = 54 um at 1 um pitch, in this order:
``test_mode``, ``scan_en``,                          ``fabric_clk``, ``guard_rst_n``,
``ahb_*``                                            ``fabric_rst_n``, ``test_mode``, ``scan_en``,
                                                     ``ahb_*``
================================= ========= ======== ==================================================

The south and north edges carry 10,156 pins and the west edge 92. No pin lies
on the PLL keep-out at the south-west corner.

A slice port of width W becomes bits W·i to W·i + W - 1 of the top port for
slice i (``link_req_data[64i + b]``). Within each
slice the groups stand in the order below, west to east, each bus with bit 0
at its west end. The positions are from the slice's LEF abstract and count
from the slice's origin, so a top pin lies at that x plus
58.176 + 152.640i um.

=================== ========= ============= =============
Group               Edge      From x (um)   To x (um)
=================== ========= ============= =============
``link_req_*``      south     7.500         19.980
``link_wr_*``       south     20.172        81.996
``link_rsp_*``      south     82.188        134.988
``cfg_*``           north     4.572         15.084
``err_*``           north     15.228        24.588
``fabric_rsp_*``    north     24.732        64.044
``guard_rst_n``,    north     64.188        66.780
``test_mode``,
``scan_en``,
``scan_in``
``guard_clk``       north     71.244
``scan_out``        north     74.028        76.908
``fabric_req_*``    north     77.100        89.580
``fabric_wr_*``     north     89.772        139.500
=================== ========= ============= =============

Clocks
------

============== ========== ============================================ ===========================
Clock          Period     Pin                                          Reaches
============== ========== ============================================ ===========================
``guard_clk``  889 ps     middle of the north edge                     every slice, fabric and
                                                                       link channels, guard side
``fabric_clk`` 1,250 ps   west edge, just north of the PLL keep-out    AHB-Lite slave and the
                                                                       bridge's fabric half
============== ========== ============================================ ===========================

The two clocks are asynchronous. In shift mode every clock runs at 10 ns.

Insertion delay
~~~~~~~~~~~~~~~

The guard clock runs from the top's pin through a trunk and H-tree to the
clock pin in the middle of each slice's north edge, and through each slice's
own tree to its registers. The link and fabric ports are registered inside
the slices, so their port registers sit at a slice pin's arrival plus the
slice's own insertion delay. The figures in the table are from the 1b2ff0b
databases with extracted parasitics, in which the clock pin is on the west
edge and feeds a trunk of 11 buffers to the middle of the row. With the pin
in the middle of the north edge, as the present floorplan places it, the
fifth top closure trial reads the slice pins at 400.9 to 403.8 ps at SS and
262.2 to 264.5 ps at FF after the clock tree step, and the mean of the top's
own guard registers at 779.5 ps at SS on its global routes. Those are
estimates from the flow, and the routed figures will replace the table.

======= ================ =================== ================ ================== ===============
Corner  ``guard_clk`` to Slice pin to its    Slice port       ``guard_clk`` to   ``fabric_clk``
        the slice pins   registers, mean     registers, most  the top's own      to its
        (ps)             (range) (ps)        from the slice's registers, mean    registers, mean
                                             mean (ps)        (ps)               (ps)
======= ================ =================== ================ ================== ===============
SS      709 to 717       334.9 (311.2 to     52.1             1,065.2            183.1
                         403.6)
TT      549 to 557       252.5 (235.1 to     42.8             816.3              138.6
                         313.3)
FF      456 to 464       206.0 (190.8 to     37.4             674.1              114.0
                         261.7)
======= ================ =================== ================ ================== ===============

The slice pins and the top's registers are from ``make measure`` at commit
fcb1a6f, and the slice's own registers from ``make measure`` in the chain of
commit 2a01b7f, both on the 1b2ff0b databases (``runs/signoff_fifth.rst``).
The slices' registers therefore sit at about 1,044 to 1,052 ps from the top's
pin at SS, 18.9 to 27.3 ps before the mean of the top's own registers. At SS
32 of the slice's 3,730 port registers lie more than 44.5 ps (5% of the
period) from its mean, the worst 52.1 ps, and sign-off's clocks check of the
slice fails there (``runs/signoff_fourth.rst``). At TT and FF they lie within.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at Rigel-LG's own
registers, not from its clock pin. In the constraints each port delay is set
against the register whose arrival lies nearest that mean at every corner
(``set_input_delay -reference_pin``). The hand-off constraints name it:

====== ============== ============================================================== =====================
Mode   Clock          Reference register pin                                         Arrival SS / TT / FF
                                                                                     (ps)
====== ============== ============================================================== =====================
func   ``guard_clk``  ``u_error_log.g_entry[13].value[21]_reg/CLK``                  1,069.3 / 818.9 /
                                                                                     675.7
func   ``fabric_clk`` ``u_register_bridge.u_fabric_side.u_idle_sync.second_reg/CLK`` 183.0 / 138.7 / 114.0
shift  ``guard_clk``  ``u_slice3_scan_lockup.data_out[9]_reg/CLK``                   1,078.5 / 837.1 /
                                                                                     699.1
shift  ``fabric_clk`` ``u_ahb_slave.resp_reg/CLK``                                   180.9 / 136.8 / 112.2
====== ============== ============================================================== =====================

The arrivals are the midpoint of the early and late arrival in the
``make handoff`` session of this commit on the 1b2ff0b top with sign-off's
extraction. The same session gives the slice pins at 708.8 to 717.2 ps at
SS, 548.6 to 556.8 ps at TT and 456.2 to 464.3 ps at FF, as in the table
above. In shift mode the lockup latches count among the registers, and one
of them is the reference.

Time the PHY registers on ``link_*`` and the fabric registers on
``fabric_*`` against a virtual clock of 889 ps whose latency at each corner
is the functional ``guard_clk`` arrival above, and the AHB-Lite master
against a virtual clock of 1,250 ps with the ``fabric_clk`` arrival as its
latency. Your own registers must then be clocked at that insertion delay from
the clock source that feeds Rigel-LG's pin, or the difference must be counted
into your budget.

============================== ============================ ==================
Ports                          External delay, max (min)    Clock
============================== ============================ ==================
``link_*``                     355 ps (0 ps)                ``guard_clk``
``fabric_*``                   445 ps (0 ps)                ``guard_clk``
``scan_in``, ``scan_out`` 0-16 445 ps (0 ps)                ``guard_clk``
``ahb_*``                      560 ps (0 ps)                ``fabric_clk``
``scan_in``, ``scan_out`` 17   560 ps (0 ps)                ``fabric_clk``
============================== ============================ ==================

An input delay of 355 ps means that the data may reach the pin up to 355 ps
after the reference edge and must hold until that edge. An output delay of
355 ps means that Rigel-LG's output is valid 889 - 355 = 534 ps after the
edge, which leaves you 355 ps to your register, and that it changes no
earlier than the edge.

Timing with the slice views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's Liberty views are estimates of its port timing. Held to the
routed slice by ``make liberty-compare`` (``runs/liberty_compare_first.rst``,
1b2ff0b views and slice):

* Input setup and hold arcs assume an ideal input edge and ask up to 31.7 ps
  too little setup (link inputs at SS), 12.3 ps at FF.
* Clock-to-output arcs count the constraints' 8 fF load twice and read up to
  22.2 ps late at SS on the fabric, error, busy and scan outputs. The link
  outputs agree within 1.8 ps.
* Each view has only the late clock-to-output arc. The earliest arrival at
  a slice output is up to 180.8 ps before it at SS and 141.1 ps at FF, so a
  hold check on a slice output timed with the view is optimistic.
* The check arcs carry none of the slice's 5% OCV, which moves its own
  requirements by up to 40 ps at SS.

For timing that stands in sign-off, read both levels' netlists and SPEF flat,
as ``make flat-timing`` does. Flat hold at FF read 38 ps worse than the top's
sign-off run on the views (``runs/signoff_fifth.rst``).

Resets
------

Both resets are active low and may be asserted and released at any time,
because each passes a two-flop synchronizer inside the block. Both clocks must
run while either reset is asserted.

================= ========================= ===================================================
Reset             Minimum length            Clears
================= ========================= ===================================================
``guard_rst_n``   8 ``guard_clk`` cycles    slices, guard side of the top, both bridge halves
``fabric_rst_n``  4 ``fabric_clk`` cycles   AHB slave, both bridge halves
================= ========================= ===================================================

The minimum lengths are derived in the specification's Resets section. After its reset ends, a guard port can take a transfer from the fourth cycle
of ``guard_clk`` and the AHB port from the third cycle of ``fabric_clk``.
The SRAMs keep their contents through a reset, so keys stay loaded, but a
guard reset empties the ownership tables and nothing is allowed until software
commits ranges again. Every guard reset sets STATUS bit 1.

An AHB access that meets a guard reset gets its error response at most four
``fabric_clk`` cycles after the reset has reached the fabric side through its
synchronizers. An access made less than 1.08 ns before the end of a guard reset can
complete normally. A fabric reset alone does not disturb the link
traffic.

``guard_rst_n`` is bounded to two guard periods from the top's pin to every
reset synchronizer, one of them inside each slice, and ``fabric_rst_n`` to one
fabric period. In test mode the reset synchronizers are bypassed, so the reset
ports act on the flops directly. After test mode, assert both resets before
functional use.

Power
-----

Rigel-LG has one supply pair, VDD and VSS, at 0.70 V typical and 0.63 V at the
slow corner. Its power enters only from the bumps above it, which land on its
M9 straps. Its supply pins are those M9 straps and the ends of its M8 straps
at the die edge.

======================== ==============================================================
Item                     Value
======================== ==============================================================
bump pitch               50 um, site (i, j) at x = 25 + 50i, y = 25 + 50j from the
                         south-west corner, i = 0 to 24, j = 0 to 5
bump nets                VDD where i + j is even, VSS where it is odd
bumps                    149: 74 VDD and 75 VSS, no bump at site (0, 0) in the keep-out
bump landing             16 um pad, fed to its own net's M9 strap 5 um from the column
                         (VDD west, VSS east) at five points 4 um apart along the strap
grid under the bumps     four 2.0 um M9 straps a net under each bump column, 3.4 um
                         apart, VDD west of the column and VSS east
IR limit                 19 mV per rail at 1.25 times peak power, solved at SS at the
                         workload's power against 15.2 mV (2.40% of 0.63 V), shared
                         1.00% slice and 1.35% top
======================== ==============================================================

The widths, pitches and offsets of every layer of both grids, the vias and
the bump feed points are in the specification's Power and power grid
section, under Grid description. Each slice's supply pins are its M6 straps,
52 on each net, and the top's M7 lands on them through a via array at every
crossing. Neither level meets its drop share yet: on the 1b2ff0b databases
sign-off read the slice at 0.786% on VDD and the top at 6.72% on VDD, at a
clock tap buffer in the north band (``runs/signoff_fifth.rst``).

PLL keep-out
------------

The PHY's PLL sits in a 50 x 50 um keep-out at the south-west corner
(x, y = 0 to 50 um) and has its own supply. Rigel-LG blocks the keep-out and a
2 um margin around it for cells and on every routing and supply layer, leaves
out the bump at site (0, 0) and puts no pin on it. You must not place bumps
or M8 and M9 straps over the keep-out either, and no Rigel-LG net may be
routed across it. ``guard_clk`` enters 2 um north of the margin, at
y = 54 um.

Scan
----

================ ====== ==============================================================
Port             Width  Use
================ ====== ==============================================================
``test_mode``    1      selects test, clears every key-bearing flop in its first
                        ``guard_clk`` cycle, bypasses the reset synchronizers
``scan_en``      1      shift enable, ignored until the key clear has happened
``scan_in``      18     chains 0 to 15 through the slices, 16 guard side, 17 fabric side
``scan_out``     18     as ``scan_in``
================ ====== ==============================================================

=========== =============== ====================== ===========================================
Chains      Clock           Flops a chain          Path
=========== =============== ====================== ===========================================
0 to 15     ``guard_clk``   10,032 or 10,040       chain k of ``u_slice0`` to ``u_slice7`` in
                                                   order, 1,254 or 1,255 flops in each slice,
                                                   a lockup latch after each slice
16          ``guard_clk``   3,002                  the top's guard-side flops
17          ``fabric_clk``  109                    the top's fabric-side flops, inverting
=========== =============== ====================== ===========================================

The chain lengths are from the scan shift simulation of the 1b2ff0b top
(``make scan-sim LEVEL=guard_top`` in the 2a01b7f chain,
``runs/signoff_fifth.rst``), 163,711 flops in all. The lockup latches
(``u_slice0_scan_lockup`` to ``u_slice7_scan_lockup``, 16 in each) are
transparent while ``guard_clk`` is low, so a difference in clock arrival
between two slices cannot cause a hold race.

Shift runs at 100 MHz, with every clock at 10 ns and ``scan_en`` and
``test_mode`` high. These rules hold:

* Raise ``test_mode`` and give at least one ``guard_clk`` cycle before raising
  ``scan_en``. In that cycle every key-bearing flop is cleared, and
  ``scan_en`` is ignored until the clear has happened.
* The key SRAM of every slice reads as zero while ``test_mode`` is high, by a
  gate driven from the ``test_mode`` port that no scanned flop controls, so
  that a capture cycle cannot load a key into the engine.
* Every ``scan_out`` bit is held low while ``test_mode`` is low.
* Leaving test mode leaves the flops with scan data, so assert both resets
  before functional use.

Scan enable timing
~~~~~~~~~~~~~~~~~~

Drive ``scan_en`` and every ``scan_in`` bit only within 445 ps after a
rising edge of the 10 ns shift clock, with ``guard_clk`` and ``fabric_clk``
both running at that period, so that the next active edge comes at least
eleven guard periods (9,779 ps) after the launching edge. The flow gives
these paths eleven guard periods (chain 17, on ``fabric_clk``, eight fabric
periods), and the benches stop any stimulus that breaks the rule
(``tb/scan_timing_check.sv``).

Change ``test_mode`` only while ``scan_en`` is low, and only while
``guard_rst_n`` and ``fabric_rst_n`` are held asserted, from at least 8 guard
cycles before the change to 11 guard cycles after it, or while neither clock
has an edge for 11 guard periods after the change. Neither sign-off mode
times a path from ``test_mode``, so this rule is what keeps the key clears
ahead of the chains. Read ``scan_out`` only while shifting, and assert both
resets before functional use after test mode.

Placement of the slices
-----------------------

The slices stand in one row 5.76 um above the south edge, 10.188 um apart, all in
the same orientation. Each is 142.452 x 282.960 um. The origins are the
lower-left corners.

============ ========== ======== ============
Instance     x (um)     y (um)   Orientation
============ ========== ======== ============
u_slice0     58.176     5.760    R0
u_slice1     210.816    5.760    R0
u_slice2     363.456    5.760    R0
u_slice3     516.096    5.760    R0
u_slice4     668.736    5.760    R0
u_slice5     821.376    5.760    R0
u_slice6     974.016    5.760    R0
u_slice7     1,126.656  5.760    R0
============ ========== ======== ============

Hand-off views
--------------

``make handoff`` builds the hand-off from the final databases into
``build/handoff/guard_slice`` and ``build/handoff/guard_top``. It fails when
an input is missing, when a database has no build record of ``make signoff``
or is newer than its record, or when a check below fails. Each folder holds a
``MANIFEST`` that gives every file's size, sha256, and the commit and run
that made it.

================================ ============= ==============================================
File                             Levels        Made by
================================ ============= ==============================================
``LEVEL.gds``                    both          the flow's final GDS; the top's holds the
                                               eight slices merged
``LEVEL.pg.v``                   both          ``write_verilog -include_pwr_gnd`` on the final
                                               database, every cell with its supplies
``LEVEL.v``                      both          ``write_verilog -remove_cells`` on the final
                                               database, without fill, decap and well-tap
                                               cells and without supplies
``guard_slice.lef``              slice         ``make views-slice``
``guard_slice_ss.lib``, ``_tt``, slice         ``make views-slice``
``_ff``
``LEVEL_ss.spef``, ``_tt``,      both          sign-off's own extraction of the final
``_ff``                                        database
``LEVEL.func.sdc``,              both          ``write_sdc`` on the final database with the
``LEVEL.shift.sdc``                            mode's constraints and all three corners loaded
================================ ============= ==============================================

The netlists without physical cells keep the tie cells, because they drive
the constant inputs and the nets would otherwise be undriven.

Each Liberty view is written by ``flow/common/write_views.tcl`` in a session
with only its own corner's libraries loaded, from the functional constraints
read without ``set_driving_cell``. ``make handoff`` checks this in each view's
session log and checks the view's supply voltage. It checks that the LEF
abstract has the outline, signal pins, VDD and VSS on M6 alone, and
obstructions, and that the top's GDS holds eight slices whose cell matches
the slice's GDS in shapes and instances. The top's merge reads the standard
cells' layouts twice, from the kit and from the slice, so each standard cell
in the top's GDS holds its shapes twice.

The constraint files stand alone. Every variable, budget and reference is
resolved to numbers and pins, nothing is sourced, and each file begins with
``set_units -time ps -capacitance fF``, because the SRAM views are in ns and
pF and a reader that loads one first works in those units. ``make handoff``
reads each file in OpenSTA alone with the logic netlist and the SS
parasitics and requires no message from the read and the writer's setup and
hold slack at SS to 0.05 ps. ``make handoff-check`` feeds these checks bad
copies of the views and constraints and expects each to be refused
(``runs/handoff_first.rst``).

The SPEF is copied only when sign-off's run was made on the same final
database (its recorded checksum). The kit has one set of extraction rules, so
the three corners' SPEF files hold the same parasitics. The top has no LEF
abstract of its own, and the IR reports are not collected by ``make
handoff``; they stand in each level's sign-off run and in ``make
grid-analysis``. The SRAMs have a typical view only, so every timing and
power figure that rests on them is an estimate.
