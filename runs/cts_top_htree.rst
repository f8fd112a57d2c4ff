Top clock tree, balanced H-tree
===============================

On the routed top of make signoff at commit 45aab87 the slice clock pins
arrived at SS from 911.2 ps (``u_slice0``) down to 798.8 ps (``u_slice7``).
The same database before routing, with placement parasitics and one corner
loaded, held them within 5.1 ps at SS and 4.1 ps at FF, and the tree builder
had left the trunk and H-tree nets as drawn. So the gradient came from the
routed wires.

Cause
-----

The trunk and all three H-tree levels ran along one track in the middle of
the north band. Each 76 um branch was routed on M4 with the same length and
about 1.48 kOhm on both sides, but the west half of the band carries most of
the top's own wiring (20.3 mm of other M4 and 10.7 mm of M6 between y = 300
and 322 um in the west, against 0.3 mm and none in the east). The west
branches took the coupling:

================================ ========== ===========
Net (routed, SPEF of 45aab87)    Total C    Coupling C
================================ ========== ===========
``guard_clk_htree_1_0_1`` (west)    12.6 fF      8.3 fF
``guard_clk_htree_1_1_1`` (east)     6.9 fF      0.7 fF
``guard_clk_htree_2_0_2`` (west)    28.9 fF     14.6 fF
================================ ========== ===========

Each routed stage took 50 to 55 ps in the west and 38 to 41 ps in the east.

Change
------

``flow/guard_top/clock_tree.tcl`` now runs the trunk and each H-tree level
on a row of its own, 2.16 um apart (``TOP_TREE_ROW_STEP``), along the north
edge of the band, where the routed top shows six to eight times less wiring.
The 35 trunk and H-tree nets get a rule of double width and spacing, and the
clock's upper nets are kept on M5 to M7. Each leaf's taps hang on a feed
buffer beside the leaf buffer, so that every slice pin sees the same load.
``flow/guard_top/cts.tcl`` reads the slice's insertion delay from both the
SS and the FF view and picks each tap's delay chain for the smaller of the
two misses.

Results
-------

Measured with one corner loaded on the clock tree stage's database (slice
pin arrival midway between early and late, ps):

=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======
Database                     s0      s1      s2      s3      s4      s5      s6      s7      spread
=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======
45aab87, routed, SS          911.2   907.6   858.9   856.3   820.6   833.3   799.1   798.8   112.4
45aab87, clock tree, SS      932.9   930.4   930.3   929.6   928.8   928.9   927.9   927.8     5.1
new tree, clock tree, SS     953.5   953.1   952.6   952.3   951.6   951.2   950.8   950.4     3.1
new tree, clock tree, FF     637.6   637.2   636.9   636.6   636.1   635.7   635.4   635.0     2.6
new tree, global route, SS   803.9   814.7   803.7   803.6   803.5   814.3   802.8   802.7    12.0
=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======

At global route the trunk and H-tree are symmetric (5.3 ps a stage on both
sides). Slices 1 and 5 lose about 16 ps on the wire from the leaf buffer
down to the slice pin (26.6 ps against 10.1 ps), which routes as a leaf net
on the signal layers without the rule. Placing each leaf buffer above its
slice pin should remove it, and has not been tried.

The top's own registers (3,003) against the slice pin mean plus the view's
insertion delay:

============================ ==================== ====================
Database                     SS mean, range       FF mean, range
============================ ==================== ====================
45aab87, clock tree          -0.6, -60.6/+26.7    -24.8, -59.5/-6.1
45aab87, routed              +56.4, -15.6/+91.0   not run
new tree, clock tree         +10.4, -59.8/+45.2   -19.0, -60.2/+3.8
new tree, global route       +21.3, -51.2/+70.4   not run
============================ ==================== ====================

A BUFx4 chain slows about 0.58 times from SS to FF, against 0.653 for the
slice's own tree, so no chain meets both corners, and the best found is
about +10 ps at SS and -19 ps at FF. Below each tap the tree builder leaves
about 105 ps of spread at SS, so some port registers stay about 60 ps early.

The clock tree stage after repair (flow session, both corners, ps):

=========================== ====================== =============== ================ ======================
Tree                         slow setup WNS / TNS   slow hold WNS   fast setup WNS   fast hold WNS / TNS
=========================== ====================== =============== ================ ======================
45aab87                      -201.9 / -48,443        +10.2           +20.6            -51.7 / -74,112
new tree                     -215.7 / -89,779        +21.6           +12.6            -47.2 / -68,828
=========================== ====================== =============== ================ ======================

Open points
-----------

- Nothing of this tree has been detail-routed. Whether the routed gradient
  is gone, and whether the ruled nets route clean, is not known.
- Slow setup got worse (2,348 to 3,504 endpoints, TNS about doubled). The
  worst path is still into ``u_slice7/cfg_addr[4]``. The top's registers now
  sit later against the slices at SS, which is the likely cost.
- ``cts.tcl`` reads each corner's midpoint from a session with both corners
  loaded by dividing the late arrival by 1.05 and the early one by 0.95 (the
  constraints' derates), because ``get_property`` did not follow the scene
  setting. That reads pins about 7 ps high at SS and 4 ps low at FF against
  single-corner sessions, about 2 ps on each tap, and the factors must follow
  the constraints if they change.
- The tree targets the view's midpoint (308.0 ps SS, 201.2 ps FF). The slice
  registers' mean is 331.1 and 204.3 ps, which sign-off compares against.
- The hold repair of this run reports 5,849 buffers inserted against 130
  before, with an area growth of +0.1% against +0.2%. The cells were not
  counted in the database.

The runs were made on a copy of the 45aab87 top work area: ``make cts-top``
with the new scripts, then single-corner OpenROAD sessions at SS and FF on
each clock tree database, on the routed 45aab87 database with its SPEF at
SS, and after a global route of the new tree at SS.

Hold into the slice pins
------------------------

Every hold miss at FF left by the tree stage's repair is a path from a top
input port straight into a slice pin (2,770 on the 45aab87 top, worst
``link_wr_data[237]`` into ``u_slice0``). Nothing on them is dont_touch. The
repair buffers a path only where its SS setup slack covers the whole hold
miss, and on these it never does: 1,607 of them also fail setup at SS, and
the rest have at most 60 ps of setup slack. Their input delays count from a
reference register's clock pin, and OpenSTA gives such paths no credit for
the trunk that this register shares with the slice pin ("clock reconvergence
pessimism 0.00"), where a register-to-slice path in the same session gets
-66.9 ps of credit at FF hold and +99.8 ps at SS setup. Sign-off runs the
same timer, so the window is as narrow there.

Two changes follow. The tap delay chains are SLVT (``BUFx4_ASAP7_75t_SL``),
whose FF delay is 0.65 of its SS delay in the Liberty tables, as the slice's
own tree (0.653), where the LVT cell's 0.61 left tap 1 27 ps late at SS and
18 ps early at FF. After the repair, ``cts.tcl`` adds up to eight rounds of
one SLVT delay cell in front of every port pin into a slice that still
misses hold, where the pin's SS setup slack keeps 25 ps
(``TOP_HOLD_SETUP_COST_PS``) for it. Pins that fail setup are left alone.

Measured with one corner loaded, placement parasitics (the global route row
is the new tree with this change only):

==================================== ===================== =====================
Figure                                before                after
==================================== ===================== =====================
FF hold WNS / TNS                     -46.4 / -66,723 ps    -40.3 / -44,897 ps
FF hold failing endpoints             2,757                 2,533
SS setup WNS / TNS                    -215.7 / -90,760 ps   -219.2 / -74,484 ps
SS setup failing endpoints            3,115                 2,752
FF hold after global route            not run               -23.8 ps, 583 pins
==================================== ===================== =====================

The rounds placed 696 delay cells on 530 pins, of which about 70 cleared the
margin. Three pins newly fail setup by under 1 ps, so the 25 ps allowance is
slightly low. About 1,300 pins fail setup at SS and hold at FF at once, and
no delay on their data path can mend both. They need a wider window from the
port budgets' reference or a shorter shared trunk, which this change does not
touch.

The slice pins of slices 1 and 5 still lose about 16 ps after global route.
Both of their leaf drops run on M3 for the whole 36 um, where the other
slices' run on M5, and in both a pair of the top's M5 power straps stands
within about 1 um west of the slice clock pin. Taking the rule off the leaf
nets did not help. Moving the drop column clear of the straps has not been
tried.
