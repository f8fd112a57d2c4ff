Slice Liberty views against the routed slice, first comparison
==============================================================

Sign-off times the top with the slice's Liberty views as given and never
holds them to the slice's own layout. ``make liberty-compare`` does that. For
each corner it times the routed slice in one OpenROAD session (the final
database, that corner's libraries, sign-off's extraction at that corner and
the functional constraints with the tree built) and the view in a second
session, where OpenSTA reads the view alone with the slice in a harness of
its own ports. Both sessions give every input's setup and hold requirement
and every output's clock-to-output delay, for a rising and a falling data
edge, in ps from the slice's clock pin, with no clock uncertainty and no
derate, since the views are written without either. The layout session also
gives the same figures with the constraints' derates (the OCV column). The
script prints the difference, view less layout, for each port group and
fails where a group's largest difference exceeds 5 ps, which is under the
8 ps of hold uncertainty.

The run used the views and routed slice of commit 1b2ff0b
(``/var/cache/build-d/build/views``, ``6_final.odb`` of that build) and the
parasitics of the sign-off run of the 2a01b7f chain on those databases,
with the scripts of this commit:

.. code-block:: text

   python3 tests/liberty/liberty_compare.py --views /var/cache/build-d/build/views \
     --odb /var/cache/build-d/build/flow/guard_slice/results/asap7/guard_slice/base/6_final.odb \
     --spef-dir /var/cache/build-d/build/signoff/guard_slice/parasitics \
     --sdc constraints/guard_slice.func.sdc --work build/liberty/first --corners ss tt ff

This is the command that ``make liberty-compare`` runs, with the build's
paths given directly. The target itself, run afterwards with
``SLICE_WORK``, ``SLICE_VIEWS`` and ``HANDOFF_SIGNOFF`` set to that build,
wrote the same timing files byte for byte.

Each layout session took about 1 min 40 s and 2.0 GB, and each view session
a few seconds. The comparison fails at every corner:

.. code-block:: text

   link inputs            setup              776     -9.3    -31.7  link_req_data[61] rise          38.7          FAIL
   link outputs           clock to output    554      0.7      1.8  link_req_ready rise             37.5   180.8
   liberty_compare: FAIL 35 faults in SS, TT, FF

Results
-------

The largest difference of each group, view less layout, in ps. A negative
setup difference means that the view asks less than the layout needs, and a
positive clock-to-output difference that the view is later.

====================== ============= ============= ============= ============= ============= =============
Group                  Setup SS      Hold SS       Setup TT      Hold TT       Setup FF      Hold FF
====================== ============= ============= ============= ============= ============= =============
link inputs            -31.7         31.1          -18.3         18.2          -12.3         12.3
fabric inputs          -22.6         22.5          -13.2         13.2          -8.5          8.5
``cfg_*`` inputs       -19.0         18.8          -11.3         11.2          -7.7          7.7
``err_ready``          -7.4          6.9           -5.0          4.7           -3.7          3.5
``scan_in``            -7.3          7.0           -5.0          4.8           -3.5          3.3
====================== ============= ============= ============= ============= ============= =============

====================== ============= ============= ============= ================================
Clock to output        SS            TT            FF            Load in the constraints (fF)
====================== ============= ============= ============= ================================
link outputs           1.8           1.2           0.8           2
fabric outputs         22.1          14.4          10.2          8
``err_*`` outputs      22.2          14.5          10.2          8
``cfg_busy``           22.1          14.5          10.2          8
``scan_out``           21.8          14.2          10.1          8
====================== ============= ============= ============= ================================

Only the link outputs are within the bound at every corner. The scan inputs
are within it at TT and FF and the error input at FF.

Causes
------

The input differences come from the input slew. The views are written with
no driving cell on any input, so every scalar check arc holds the ideal edge
of the views' session, while the constraints drive each data input from a
``BUFx4_ASAP7_75t_L``. A layout session at SS with no driving cell on any
input, as the views were written, gave 0.0 ps on every input group, which
also shows that the two sessions measure the same arcs. The setup and hold
differences are equal and opposite, as a slower input edge makes them.

The output differences come from the load. The views are written from a
session in which the constraints' ``set_load`` of 8 fF stands, so each table
already holds that load, and the top adds its own again. ``cfg_busy`` has
0.33 fF inside the slice, and its view gives 565.1 ps at 8.33 fF where the
layout gives 543.0 ps, more than the view's own 546.3 ps at 1.44 fF. The
link outputs carry 2 fF and differ by 1.8 ps at most.

Two more differences stand in the columns that do not fail:

* OCV. The constraints' 5% derates move the layout's requirements by 25 to
  40 ps at SS and 15 to 26 ps at FF. The top's derates do not reach a check
  arc of the view (they set ``-cell_delay`` only), so the top times the
  slice's inputs without the inside's OCV.
* Early clock-to-output. Each view holds one clock-to-output arc, the late
  one, at every corner. The earliest arrival at a link output is up to
  180.8 ps before it at SS and 122.0 ps at FF (141.1 ps at an ``err_*``
  output), so the top's hold checks on slice outputs count from an arrival
  that is too late.

Both are in line with flat timing, which read hold at FF 38 ps worse than
the top's run on the views (``runs/signoff_fifth.rst``).

Fault check
-----------

``make liberty-compare-check`` moves the clock-to-output rise table of
``link_rsp_data[0]`` in a copy of the SS view by +10 ps and compares both
copies with the layout timing of the run above:

.. code-block:: text

   altered_arc: written view:  link outputs           clock to output    554      0.7      1.8  link_req_ready rise             37.5   180.8
   altered_arc: altered view:  link outputs           clock to output    554      0.7     10.7  link_rsp_data[0] rise           37.5   180.8  FAIL
   altered_arc: PASS the comparison fails on the altered arc and names link_rsp_data[0]

Not done
--------

The views were not written again, so no corrected view has been compared.
Writing them without the constraints' output loads, and with an input
transition in place of the data inputs' driving cells, would remove the two
causes above. The early clock-to-output and the inside's OCV need a change
in how the views are written or in the top's constraints, and neither was
tried. The reset port is left out of the comparison, because its timing is a
maximum delay and not a setup arc, and so are ``scan_en`` and ``test_mode``,
which are held by case analysis in the functional mode. The shift mode was
not compared, because the views are written from the functional
constraints.

Second run, views with driven inputs
------------------------------------

``flow/common/write_views.tcl`` now leaves out only the clock port's driving
cell, so the data inputs keep the constraints' ``BUFx4_ASAP7_75t_L`` driver in
the view session. The views of the same 1b2ff0b slice were written again
with ``make views-slice`` into a scratch folder and compared with the same
command. Every input group now reads 0.0 ps at every corner:

.. code-block:: text

   link inputs            setup              776     -0.0     -0.0  link_wr_data[102] rise          38.7
   link outputs           clock to output    554      0.7      1.8  link_req_ready rise             37.5   180.8
   fabric outputs         clock to output    650      7.3     22.1  fabric_req_data[47] rise        33.5    42.5  FAIL
   liberty_compare: FAIL 12 faults in SS, TT, FF

A first try also left out the constraints' output loads. The 8 fF groups
then read up to 18.1 ps early (``fabric_wr_data[227]`` at FF, -17.6 ps at SS)
and the link outputs up to 6.3 ps early, so the view would have been the
optimistic side of the top's timing. Why an arc written at zero load reads
early at the constraints' load was not found. The loads were put back, and
the outputs keep the late error of the first run (22.1 ps at SS, 14.5 ps at
TT, 10.2 ps at FF on the 8 fF groups, 1.8 ps on the link outputs). The
12 remaining faults are all clock-to-output arcs on the late side, and the
comparison stays failing until the cause is found.
