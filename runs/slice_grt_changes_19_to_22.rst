Slice at global route with RTL changes 19 to 22
===============================================

Two slices were built from synthesis to global route with the flow of
commit a40f2ad, eight threads each, and probed at SS with the committed
constraints read again and parasitics estimated from the global routes (the
same one-corner probe as the earlier closure trials). Neither was routed in
detail, so no figure here is a sign-off figure.

* The first is main at commit 9853934, with changes 19 and 20 (write buffer
  slot read, MAC fresh select).
* The second is commit e76babc, which adds change 21 (the key load waits only
  for requests taken before it, and fabric data waits at most seven cycles
  behind local responses) and change 22 (the port handshake flops reset from
  the synchronizer's second stage).

Results
-------

============================== ================== ==================
Figure                         9853934            e76babc
============================== ================== ==================
synthesis cells                99,608             99,245
placement repair, setup / hold +1.5 / -0.1 ps     +7.0 / -0.1 ps
global route instances         108,844            109,253
cell and macro area            22,222.6 um2       22,272.7 um2
utilization                    54.2%              54.3%
overflow after repair          0                  0
probe setup, SS                -4.6 ps, 4 ends    -44.9 ps, 277 ends
probe TNS, SS                  -12.4 ps           -5,447.9 ps
probe hold, both corners       +9.8 ps            +1.0 ps
============================== ================== ==================

At 9853934 the four failing endpoints are the egress queue's count
(-4.6 ps), one MAC key schedule register (-2.9 ps) and the response merge's
fabric count (-0.5 ps). The write buffer and MAC select paths that failed on
the routed a40f2ad slice do not appear among the first forty endpoints.

At e76babc the failing endpoints are in ``u_fabric_egress`` (212, its queue
words), ``u_error_queue`` (28, ``poison_word``), ``u_write_buffer`` (27,
``line_address``), eight at the slice's ports and two in the tracker. All of
the worst ones start at the MAC engine's reset copy and pass the write
buffer's ``feed_start`` select in front of the 64-way slot read::

   u_reset_sync.copy[9]_reg/QN        458.6
   ...  OA21, OR3, AO21                735.1
   place15872/Y  BUFx6f  22 loads      801.0
   place15871/Y  BUFx24  82 loads      878.4
   _088310_/Y    OA211x2             1101.7   (223.3 ps, far load of the net)
   ...  u_fabric_egress.g_queue[0].stored[30]_reg/D   1242.5   slack -44.9

The same endpoint reads +55.5 ps at 9853934, from the same start point. There
the repair split the select into three buffers of 27, 15 and 28 loads, and the
launch clock arrived 33 ps later. At e76babc one BUFx24 drives all 82 loads,
and the wire to its far load costs 223 ps. Changes 21 and 22 touch neither
the MAC engine's ready logic nor the write buffer's slot read, so the
difference comes from a different netlist and placement of an unchanged path.
It is the risk that the record of change 19 left open: ``feed_start`` still
selects in front of the read, through logic that starts at the MAC engine's
line ready and reset.

Next step
---------

Take ``feed_start`` off the 64-way read as change 19 did for the other
selects, so that the read index is registered whatever the MAC engine does in
the cycle, and place the slice again. This was not tried in this session.
Neither slice was routed in detail, neither has views, and no top was built on
them.
