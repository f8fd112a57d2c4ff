Rigel-LG interface
==================

Rigel-LG sits between the die-to-die links and the coherent fabric. Each of the
eight guard slices (``guard_slice``) takes requests and write data from one
link, checks them against the ownership table and the key attributes, checks
the MAC of every protected writeback, and passes what is allowed to the fabric.
The top (``guard_top``) adds the AHB-Lite configuration port, write-only key
loading, the configuration broadcast and the error log. This document gives
what you see at the ports and registers, with enough detail to verify from.

All channels use valid/ready handshakes. A transfer happens on a rising edge of
the channel's clock where both valid and ready are high. Valid never waits for
ready. Once valid is high, it stays high with its payload unchanged until the
transfer.

Slice ports
-----------

Every slice port is on ``guard_clk``. Link ports are on the south edge, all
others on the north edge.

================== ===== ======= ================================================
Port               Dir   Width   Meaning
================== ===== ======= ================================================
guard_clk          in    1       guard clock, 889 ps
guard_rst_n        in    1       reset, active low, asserted asynchronously
link_req_valid     in    1       request offered
link_req_ready     out   1       request taken
link_req_data      in    64      request word
link_wr_valid      in    1       write data beat offered
link_wr_ready      out   1       write data beat taken
link_wr_data       in    256     one half of the line
link_wr_mac        in    64      line MAC, read on the second beat only
link_wr_last       in    1       second beat of the line
link_rsp_valid     out   1       response beat offered
link_rsp_ready     in    1       response beat taken
link_rsp_data      out   256     read data, zero for other kinds
link_rsp_poison    out   1       data poisoned, or write dropped or poisoned
link_rsp_tag       out   14      tag of the request answered
link_rsp_kind      out   2       response kind
link_rsp_last      out   1       last beat of the response
fabric_req_valid   out   1       request to the fabric
fabric_req_ready   in    1
fabric_req_data    out   64      request word, same layout as the link's
fabric_wr_valid    out   1       write data beat to the fabric
fabric_wr_ready    in    1
fabric_wr_data     out   256
fabric_wr_poison   out   1       line written poisoned
fabric_wr_last     out   1
fabric_rsp_valid   in    1       read data beat from the fabric
fabric_rsp_ready   out   1
fabric_rsp_data    in    256
fabric_rsp_poison  in    1
fabric_rsp_tag     in    14
fabric_rsp_last    in    1
cfg_valid          in    1       configuration write, no back-pressure
cfg_addr           in    8
cfg_data           in    64
cfg_busy           out   1       a key load or range commit is pending
err_valid          out   1       error record offered
err_ready          in    1
err_data           out   64      error record
scan_en            in    1       scan shift enable
test_mode          in    1       test mode
scan_in            in    16      scan chain inputs
scan_out           out   16      scan chain outputs
================== ===== ======= ================================================

Request word
~~~~~~~~~~~~

========= =========== ===================================================
Bits      Field       Meaning
========= =========== ===================================================
[39:0]    line        line address (64-byte lines)
[45:40]   key         key ID, 0 to 63
[49:46]   opcode      4'h1 read, 4'h2 write; every other value is illegal
[63:50]   tag         sender's tag, returned with every response
========= =========== ===================================================

The fabric request word has the same layout and carries the link request's
fields unchanged.

Write data
~~~~~~~~~~

Every accepted write request is followed on ``link_wr`` by exactly two beats,
in the order of the write requests (a request with an illegal opcode has no
beats). The first beat carries bits [255:0] of the
line (half 0) with ``link_wr_last`` low. The second carries bits [511:256]
(half 1) with ``link_wr_last`` high and the line MAC on ``link_wr_mac``. The
slice takes the beats of a write only after it has decided that write, so a
beat can wait up to four cycles after its request. The beats of a write that
is dropped or answered with retry are still taken and then discarded.
A beat with ``link_wr_last`` in the wrong position is taken as if it were
right, and the slice logs error code 6.

Responses
~~~~~~~~~

=============== ============= ====== =========================================
link_rsp_kind   Name          Beats  Meaning
=============== ============= ====== =========================================
2'd0            read data     2      half 0 then half 1, ``last`` on the second
2'd1            write done    1      the write has left for the fabric
2'd2            retry         1      send the request again, later, poison low
2'd3            (never sent)
=============== ============= ====== =========================================

``link_rsp_poison`` on read data means the data must not be used. It is set
on both beats of a local response (ownership failure or illegal opcode, data
zero) and copied beat by beat from ``fabric_rsp_poison`` for fabric data.
Write done with poison set means the write was dropped (ownership failure,
illegal resend) or the line was written to the fabric poisoned after its MAC
failed too often. The beats of two responses never interleave. Data is zero on
every beat that is not read data from the fabric.

Sender rules
~~~~~~~~~~~~

The sender must keep these rules. The slice's behaviour is only specified for
a sender that does.

* At most 64 requests are open at once. A request is open from its first send
  until its read data (last beat) or write done arrives. A retry notice does
  not close it.
* Tags are unique among open requests.
* A request answered with retry is sent again later with the same word, and a
  write with its two data beats. Nothing else is required of the order of
  resends.

Fabric side
~~~~~~~~~~~

A read leaves as one request on ``fabric_req``. A write leaves as one request
followed by its two beats on ``fabric_wr``, in the order of the write requests
on ``fabric_req``. The fabric takes writes as posted and sends no response for
them. It returns read data on ``fabric_rsp`` as two beats, half 0 first, with
the read's tag, and it returns reads in the order that they left on
``fabric_req``. It must order two requests to one line as they left the slice.
``fabric_rsp_ready`` is high unless the slice has a response of its own
waiting that it has not yet offered on ``link_rsp``, so fabric data can wait
behind local responses. A local beat already offered on ``link_rsp`` does not
hold it low. The wait is bounded. While ``link_rsp_ready`` is high, a beat is
taken no later than the ninth cycle in which it is offered on ``fabric_rsp``,
however many local responses wait.

Normal operation
----------------

Ownership check
~~~~~~~~~~~~~~~

Each request reads its key's attributes from ``u_attr`` and compares its line
with the sixteen ranges. A request is allowed when all of these hold:

* the key is valid (attribute bit 0) and has no reserved attribute bit set;
* a read has attribute bit 1 set, a write attribute bit 2;
* some valid range has ``base <= line <= limit`` and its owner equals the key.

Ranges may overlap. Any matching range that the key owns allows the request.

================ ===================================================
Attribute bits   Meaning
================ ===================================================
[0]              key valid
[1]              reads allowed
[2]              writes allowed
[4:3]            retry limit: resends allowed after a MAC failure (0 to 3)
[27:5]           reserved, must be zero; a non-zero value makes the key invalid
================ ===================================================

After reset ``u_attr`` holds whatever the SRAM powered up with. Software must
load every key ID that it allows in a range before it commits that range.

Reads
~~~~~

An allowed read with no earlier write to its line in the slice leaves on
``fabric_req`` in the fifth cycle after it was taken (cycle 0 is the cycle of
the handshake, and ``fabric_req_valid`` is high in cycle 5 at the latest when
``fabric_req_ready`` is high). A read beat from the fabric leaves on
``link_rsp`` within four cycles of being taken when ``link_rsp_ready`` is
high. A read that fails the check is never sent to the fabric. It gets read
data with poison set and is logged (code 1).

Writes and the MAC
~~~~~~~~~~~~~~~~~~

An allowed write takes one of the 64 line slots. Its halves go to ``u_wbuf0``
and ``u_wbuf1`` and its MAC to ``u_macs``. The MAC engine computes

``MAC = bits [63:0] of E(K, T0, D0) XOR E(K, T1, D1)``

where E is Threefish-256 (72 rounds) as defined in The Skein Hash Function
Family, section 3.3, K is the 256-bit key of the write's key ID in ``u_keys``,
D0 and D1 are the two halves, and the tweak of half h is ``T = (t0, t1)`` with
``t0`` the 40-bit line address zero-extended to 64 bits and ``t1 = h``. Words
are little-endian: bits [63:0] of a 256-bit value are word 0.

When the MAC matches, the write leaves for the fabric with poison low and the
sender gets write done. When it does not match and the slot has resends left
(the retry limit of its key, read when the write was taken), the sender gets
retry, the slot keeps the line and tag and waits for the resend, and later
requests to the line are held. A resend whose line and tag equal those of a
waiting slot refills that slot. It is never held, and never retried for order
or for a key load. When no resends are left, the last data received is written
to the fabric with ``fabric_wr_poison`` high on both beats, the failure is
logged (code 3), and the sender gets write done with poison. A write that fails
the ownership check is dropped, logged (code 2) and answered with write done
and poison. A resend that fails the ownership check is dropped the same way and
frees the waiting slot.

Throughput
~~~~~~~~~~

The engine checks one line every 144 / ``ROUNDS`` cycles when writes arrive
back to back. ``ROUNDS`` is 2, set from the first synthesis count, so a slice
checks one line every 72 cycles.

Lines are checked and written out in round-robin order of their slots. The
engine takes the first ready line in a slot above the one that it took last,
and wraps to slot 0. Checked writes leave for the fabric in the same way,
starting above the slot that left last, and retry notices after a failed check
are sent in the same way. A line whose second beat has been taken is therefore
checked after at most 63 other lines, and a checked write leaves after at most
63 other writes. While the fabric takes writes at once and the lines
share a key, every write is answered within 64 x 144 / ``ROUNDS`` + 20 cycles
of its second beat (4,628 at ``ROUNDS`` 2). The request pipeline takes one request
a cycle when the fabric and the response channel are ready. Sustained, writes
pass at one every two cycles, the rate of their two beats on ``link_wr``. The response
channel carries one beat a cycle, so a slice sustains about one read every two
cycles.

Same-line order
---------------

A write has left for the fabric once its second beat has been taken on
``fabric_wr``. A line has an earlier request while a slot holds a write to it
that has not yet left for the fabric, any request to it (read or write) is held in the
tracker, or a write to it is still in the request pipeline ahead. Requests to one line leave for the fabric in the order in which they
were taken, with two exceptions: a resend into a waiting slot keeps the place of the original
write, and a request answered with retry takes the place of its resend. A
request that fails the ownership check or has an illegal opcode never reaches
the fabric, so it is answered without waiting for earlier requests to its line.
Retry for order and retry for a key load are decided before the ownership
check. Write done is sent when a write leaves, so it can come before the read
data of an earlier read to the same line, which still waits for the fabric.
Responses to different tags are not ordered.

Holding
~~~~~~~

A request (read or write) whose line has an earlier request is held in the
tracker (16 entries). A held write still takes its slot and its data, and its
MAC may be checked, but it does not leave until it is released. A held request
is free to go once its line has no earlier write left and no earlier held
request. The tracker releases free requests in round-robin order of its
entries, so a free request waits for at most 15 others. When the decision stage holds
a request, every request to the same line behind it in the pipeline is held
as well (or retried when the tracker is full). Released reads and writes go to the fabric; the slice does
not check a held request again.

Retry for order
~~~~~~~~~~~~~~~

When a request must be held and the tracker is full, it is answered with
retry. The slice keeps each retried request's line and tag in a retry list
(64 entries, one for each open request). While the list holds an entry for a
line:

* a request whose line and tag equal the oldest entry of its line is handled
  normally, and removes the entry when it is held, sent, or answered other
  than by retry;
* every other request to that line is answered with retry and, unless its
  line and tag are already listed, is added to the list behind the others.

A resend into a waiting slot is exempt. When the decision stage answers a
request with retry, every request to the same line behind it in the pipeline
is answered with retry as well, except the oldest entry of that line, which
could otherwise be sent away on every resend. If the list is full, the request is
answered with retry, not listed, and logged (code 5). This can only happen
when the sender breaks the open-request limit.

Key load
~~~~~~~~

A key load for key ID K is pending from its command until it is written.
While it is pending, every new request with key K (other than a resend into a
waiting slot) is answered with retry and listed in the retry list. Every
request with key K that is in the request pipeline while the load is pending
is answered with retry, except an illegal opcode and a resend into a waiting
slot. The load is
written to ``u_keys`` and ``u_attr`` only when no request with key K taken
before the load became pending is in the request pipeline, a slot, the
tracker or the MAC engine, and every read that was queued for the fabric or
out at the fabric at that moment has returned its last response beat. ``link_req_ready`` is
low for exactly one cycle to free the attribute lookup for the write. The key
staging is then cleared and ``cfg_busy`` falls unless a commit is pending.

Range commit
~~~~~~~~~~~~

A range commit copies all sixteen staged entries into the ownership table at
once. A request compares with either the whole old table or the whole new
one. Every request taken before or in the cycle of the commit is marked old.
A write that waits for its resend stays old until the resend has left for the
fabric or been dropped. ``cfg_busy`` stays
high until no old request remains: every old write has left for the fabric or
been answered, and every old read has returned its last response beat. A
request taken in the cycle of the commit or later is checked against the new
table. Software must wait for the busy bit to fall before it relies on the new
ownership.

Collisions
----------

============================================ =====================================================
Requests that meet                           Outcome
============================================ =====================================================
two requests to one line                     order kept as described above
read and write to one line, read first       the read leaves first and gets the old data
write and read to one line, write first      the read is held and gets the new data
request and its own resend (one tag)         the resend refills the slot, never held
two requests with one tag                    not allowed by the sender rules
requests to different lines                  order on the fabric is free
tracker entry released and new request       the released request leaves first
to the same line in one cycle
key load and request with that key           request retried while the load is pending
range commit and request in one cycle        the request sees the new table and is marked old
engine key read and key load on ``u_keys``   the engine reads first, the load waits a cycle
attribute lookup and key load on ``u_attr``  the load takes one cycle with ``link_req_ready`` low
write data and engine read on a slot's SRAM  write data first, the engine waits a cycle
fabric write-out read and engine read        the engine first
two error records in one cycle               queued in the order listed in the error codes table
============================================ =====================================================

Configuration bus
-----------------

``cfg_valid`` marks a write of ``cfg_data`` to ``cfg_addr`` in one cycle. The
bus has no back-pressure. The top drives the same writes to every slice.

============= ================= ===================================================
cfg_addr      Name              Data
============= ================= ===================================================
8'h00 + n     RANGE_BASE[n]     [39:0] first line of range n (n = 0 to 15), staged
8'h10 + n     RANGE_LIMIT[n]    [39:0] last line, [45:40] owner key, [63] valid, staged
8'h20         RANGE_COMMIT      data ignored; commits the staged table
8'h30 + w     KEY_WORD[w]       key word w (w = 0 to 3), staged
8'h34         KEY_ATTR          [27:0] attributes, staged
8'h35         KEY_LOAD          [5:0] key ID; loads the staged key and attributes
============= ================= ===================================================

Other addresses are ignored. A write to the key staging or a KEY_LOAD while a
load is pending is ignored, and so is a RANGE_COMMIT while a commit is
draining (the top refuses both before they reach the bus). After reset the
staged and active tables hold no valid range, and the key staging is zero.

Error records
-------------

Each slice queues error records toward the top in a four-entry queue. A record
that finds the queue full is dropped and counted. When there is room again,
the slice first sends one record of code 15 that carries the count.

========= ======== ============================================================
Bits      Field    Meaning
========= ======== ============================================================
[39:0]    line     line address of the request (code 15: [15:0] of the line
                   field is the count, which saturates at 65,535, and every
                   other field is zero)
[45:40]   key      key ID
[49:46]   code     error code
[63:50]   tag      tag of the request
========= ======== ============================================================

====== ============================================================
Code   Meaning
====== ============================================================
1      read failed the ownership check, poisoned data sent
2      write or resend failed the ownership check, dropped
3      MAC failed with no resends left, line poisoned
4      illegal opcode
5      request retried without a retry-list entry
6      write data beat with ``last`` out of place
15     records dropped; [15:0] of the line field is the count, which
       saturates at 65,535, and every other field is zero
====== ============================================================

Top ports
---------

At the top every slice port becomes a packed vector of the eight slices, with
slice 0 in the low bits (``link_req_data[511:0]``, ``link_rsp_kind[15:0]``).
``cfg_*`` and ``err_*`` are internal to the top. The top adds these ports.

============== ===== ====== =========================================
Port           Dir   Width  Meaning
============== ===== ====== =========================================
fabric_clk     in    1      AHB-Lite clock, 1,250 ps
fabric_rst_n   in    1      AHB-Lite reset, active low
ahb_hsel       in    1
ahb_haddr      in    12     byte address
ahb_htrans     in    2
ahb_hwrite     in    1
ahb_hsize      in    3      only 3'b010 (32 bits) is accepted
ahb_hwdata     in    32
ahb_hready     in    1
ahb_hrdata     out   32
ahb_hreadyout  out   1
ahb_hresp      out   1      error response
scan_in        in    18     chains 0 to 15 through the slices, 16 guard, 17 fabric
scan_out       out   18
============== ===== ====== =========================================

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

Every access is a 32-bit word. An access with another size, to an unlisted
address, a write to a read-only register, or any access while the guard side
is in reset gets a two-cycle error response. Each access crosses to
``guard_clk`` through the register bridge and inserts wait states until it
returns.

======= ============== ===== ===============================================================
Offset  Name           Kind  Meaning
======= ============== ===== ===============================================================
0x000   ID             RO    32'h5247_4C01
0x004   STATUS         RW1C  [0] busy (RO), [1] guard reset seen, [2] write refused
0x008   COMMAND        WO    [0] commit ranges, [1] load key KEY_ID
0x00C   KEY_ID         RW    [5:0]
0x010   KEY_ATTR       WO    [27:0], reads 0
0x020+  KEY_WORD[i]    WO    i = 0 to 7, key bits [32i+31:32i], reads 0
0x040   RANGE_INDEX    RW    [3:0]
0x044   RANGE_BASE_LO  RW    [31:0] of the first line
0x048   RANGE_BASE_HI  RW    [7:0] = line bits [39:32]
0x04C   RANGE_LIMIT_LO RW    [31:0] of the last line
0x050   RANGE_LIMIT_HI RW    [7:0] = line bits [39:32]
0x054   RANGE_CTRL     WO    [5:0] owner, [31] valid; a write stages the entry RANGE_INDEX
0x080   LOG_STATUS     RO    [5:0] entries held (0 to 32), [31:16] records lost (saturates)
0x084   LOG_POP        WO    any write removes the oldest entry
0x088   LOG_LOW        RO    oldest record bits [31:0]
0x08C   LOG_HIGH       RO    oldest record bits [63:32]
0x090   LOG_SLICE      RO    [2:0] slice of the oldest record
======= ============== ===== ===============================================================

A write to RANGE_CTRL sends RANGE_BASE[n] and RANGE_LIMIT[n] to every slice.
COMMAND bit 1 sends the four key words, the attributes and KEY_LOAD. The top
clears its key words and attributes after sending them. While the busy bit is
high, writes to COMMAND, KEY_ATTR, KEY_WORD and RANGE_CTRL are refused with an
error response and set STATUS bit 2. Status bit 1 is set by every guard reset,
including the first one after power-up, and tells you that staged keys and
ranges were lost.

Write-only registers read 0, bits outside a field read 0, and every RW
register resets to 0 with the guard reset. Only the refusals while busy set
STATUS bit 2. A write to LOG_POP with the log empty has no effect.

The error log takes at most one record a cycle from the slices, round robin,
into 32 entries. A record that finds the log full is lost and counted.

Resets
------

Each reset acts on its own clock domain. The slices and the guard side of the
top are reset by ``guard_rst_n``, the AHB side by ``fabric_rst_n``. A reset
alone clears only its domain. While a domain is in reset, its ports take no
transfer (ready low) and offer none (valid low). Both clocks must run while a
reset is asserted.

============== ======================== ==================================================
Reset          Minimum length           Clears
============== ======================== ==================================================
guard_rst_n    8 ``guard_clk`` cycles   slices, guard side of the top, both bridge halves
fabric_rst_n   4 ``fabric_clk`` cycles  AHB slave, both bridge halves
============== ======================== ==================================================

Each reset passes a two-flop synchronizer, and the guard reset also a copy
register, so the guard logic enters reset three ``guard_clk`` cycles after
``guard_rst_n`` falls and the fabric logic two ``fabric_clk`` cycles after
``fabric_rst_n`` falls, and each keeps working normally until then. After a
reset ends, a guard port may take a transfer from the fourth cycle of
``guard_clk`` and the AHB port from the third cycle of ``fabric_clk``. At the
top these guard edges count from the reset's arrival at each slice, which can
be up to two ``guard_clk`` cycles after the top's pin. Each bridge half is also reset by a synchronized copy of the
other domain's reset, so either reset clears the bridge. The derivation of both lengths is
in the specification. A guard reset alone makes every AHB access that waits
for the guard side end with an error response, and sets STATUS bit 1. The
fabric side learns of the guard reset through a synchronizer, so an access
that meets it waits up to four ``fabric_clk`` cycles before the error
response, and an access made less than 1.08 ns before the end of a guard reset can complete normally. A fabric
reset alone abandons the AHB access in progress, and the guard side finishes
the register access that it had already started.

Scan
----

``test_mode`` high selects test. While ``test_mode`` is high, only shift and
capture are defined: send no transfer on the link, fabric and AHB-Lite ports.
Every key-bearing flop is cleared in the first cycle of test mode, and
``scan_en`` is ignored until that has happened.
Key-bearing flops are the key staging and key words in the slices and the top,
the attribute staging, the MAC engine's key, subkey and block-state registers,
and the write data held in the register bridge. Assert both resets after
leaving test mode, since the chains leave every register in an arbitrary
state. While
``test_mode`` is high, the read data of ``u_keys`` is forced to zero by a gate
that no scanned flop controls. ``scan_out`` is driven once the chains are
stitched, and every bit of it stays low while ``test_mode`` is low.
