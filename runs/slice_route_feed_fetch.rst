Slice layout with the write buffer feed fetch
=============================================

The twenty-third RTL change moves the write buffer's metadata read for the
engine feed to the cycle after ``feed_start`` (record: RTL change, write
buffer feed fetch). Two forms were built from synthesis to global route with
the flow of this branch, on eight and seven threads, and probed at SS with
the committed constraints read again and parasitics estimated from the
global routes, as in the record of the slice at global route with RTL
changes 19 to 22:

* commit 4bcbb02, the first form, where ``line_slot`` loads behind the feed's
  clock gate;
* commit 97aad1a, where ``line_slot`` loads on the free clock and the feed's
  gate is gone.

Global route
------------

============================== ================== ================== ==================
Figure                         e76babc            4bcbb02            97aad1a
============================== ================== ================== ==================
synthesis cells                99,245             99,392             100,328
placement repair, setup        +7.0 ps            -4.2 ps            +5.1 ps
utilization                    54.3%              54%                54%
overflow after repair          0                  0                  0
probe setup, SS                -44.9 ps, 277 ends -16.8 ps, 21 ends  -1.6 ps, 7 ends
probe TNS, SS                  -5,447.9 ps        -91.1 ps           -6.8 ps
probe hold, both corners       +1.0 ps            +9.4 ps            +9.5 ps
============================== ================== ================== ==================

At 4bcbb02 the ``feed_start`` paths are gone, and the worst endpoint is the
first request stage's clock gate, reached from ``link_req_valid`` through an
``AO21x2`` with an 85 ps slew (-16.8 ps). Behind it come ``poison_word``,
``out_tag`` and the merge's local entries, which the 64-way read reaches from
``line_slot`` and ``feed_fetch``. ``line_slot`` loaded under the feed's clock
gate, and its launch clock arrived 98 ps after the capturing flop's::

   u_write_buffer.line_slot[0]_reg/CLK      412.1
   u_write_buffer.line_slot[0]_reg/QN       495.4
   place17412/Y  BUFx10  50 loads           625.7
   place17410/Y  BUFx6f  70 loads           713.2
   ...  u_error_queue.poison_word[60]_reg/D 1181.8   slack -9.1
   capture clock at poison_word[60]          313.9 (+889)

Commit 97aad1a therefore loads ``line_slot`` on the free clock. Its probe
reads -1.6 ps on seven endpoints: the egress queue's count, the write
buffer's ``beat_ready`` and four key schedule registers of the MAC engine.
No write buffer read path is among the first twenty endpoints.

The 4bcbb02 slice was routed in detail as a hedge while the second form was
placed: eight passes to zero violations in 1 h 7 min on eight threads, with a
peak of 40.9 GB. Its ECO stage was stopped during extraction once the second
form's probe had been read, and no figure of the routed 4bcbb02 slice is
kept.
