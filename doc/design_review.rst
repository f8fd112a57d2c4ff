Rigel-LG design review
======================

Before design work started, the plan was worked through concrete cases step by
step, from the requirements and the plan alone: area and pin counts against the
floorplan, budgets across the boundaries and corners, the clock and power plans,
and the design's own hazards. Each row below is a case that failed on the plan
as first written. R1 to R12 came from the first pass and S1 to S6 from a second
reading. F1 came from the first synthesis of the slice. V1 to V5 came from a
reading of the budgets as revised after the first full pass, with the figures
that pass measured. C1 came from the closure trials of the top. The plan was
changed as
the fix says, and the specification and the interface document describe the
result.

The last column names the run that covers each case as the project stands.
Runs marked "not run yet" do not exist as runs so far, and the case is open
until they pass. Bench runs are ``make bench-one TEST=...`` and are described in
the Top-level testbench notes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line fails its MAC, its slot waits for the resend, and later reads to
       the line are held. The resend matches the occupied slot and is held
       behind it, waiting for itself. With the tracker full it is retried
       forever instead, and the retry limit never advances.
     - high
     - A resend whose line and tag equal a waiting slot refills that slot. It
       is never held and never retried.
     - ``make model`` (model case M4), ``mac_failure`` (20 reads behind a
       failed line with the tracker full, held reads return the resent data)
   * - R2
     - With the tracker full, write A to line L is retried. A later write B to
       L finds a freed entry, is held and reaches memory. A's resend then lands
       after B, and memory ends with the older data.
     - high
     - The line and tag of every retried request are listed, and later
       requests to that line are retried until the listed tag is taken.
     - ``make model`` (model case M6), ``tracker`` (a second write behind a
       retried write)
   * - R3
     - Every bank is clock-gated and resets synchronously. A bank whose enable
       is low during reset keeps its state, such as a slot still waiting for a
       resend, so after reset a read is held forever or a new write lands on a
       stale slot.
     - high
     - The ``clock_gate`` wrapper ORs the synchronized reset into the enable.
       Each reset's minimum length covers synchronizer, gate latch, flops and
       bridge.
     - ``reset_guard``, ``reset_fabric``, ``reset_min``, ``make xcheck`` on the
       RTL of both levels and on the synthesized slice
   * - R4
     - A fabric reset alone in mid-access leaves the guard side's acknowledge
       high. The next access completes at once with stale data, and every later
       read returns the previous one's data. A guard reset alone lets the held
       request be replayed into freshly reset registers.
     - high
     - Each bridge half is held in reset by its own reset and a synchronized
       copy of the other's, and after its own reset waits until it has seen the
       other half go down. The fabric side starts an access only when the guard
       half's synchronized idle level is high, and that synchronizer resets to
       not idle. AHB gets an error response while the guard side is in reset,
       and STATUS bit 1 reports a guard reset.
     - ``reset_guard``, ``reset_fabric``, ``reset_min`` (each cycle of a
       register transfer, alone and together, from random traffic), ``ahb``
   * - R5
     - A range moves from key 5 to key 9 while 64 key-5 writes wait in the
       buffer. They reach the fabric up to 2,304 cycles later, over key 9's
       data. A key reload checks the buffered lines with the new key, so up to
       64 good lines fail and are poisoned.
     - high
     - A key load waits until nothing in the slice holds its key ID, retrying
       new requests for it. A range commit keeps ``cfg_busy`` high until the old
       work has left. Software waits for the busy bit.
     - ``config`` (commit with 24 old writes buffered, key load behind a write
       under the old key)
   * - R6
     - After a key load the key sits in staging and engine flops. Raising
       ``scan_en`` shifts it out on ``scan_out``.
     - high
     - No key rests in flops. Staging is cleared after each load, the engine's
       key registers when a line ends, and every key-bearing flop on entry to
       test mode before shifting is honoured.
     - ``make scan-sim`` on a stand-in stitched slice netlist (no key pattern
       found, and a copy without the test-mode clear failed). On the final
       netlists of both levels: not run yet
   * - R7
     - Range entry 0 changes owner while a read sits between the bound compare
       and the owner compare. The read matches the old bounds and the new owner
       and reaches the fabric, although its key owned the range neither before
       nor after.
     - medium
     - Bounds and owner are compared in the same stage (S2).
     - ``config`` (one whole table per request, reads in flight across a
       commit)
   * - R8
     - One request a cycle cannot be sustained, because the response channel
       carries one beat a cycle and a read needs two. Averaged over the
       workload the interval comes out near two cycles.
     - medium
     - ``request_interval_cycles`` is measured over a burst of 32 requests into
       an idle slice. The workload offers a request every cycle and takes what
       the channels accept.
     - ``latency`` (the figure), ``workload`` (accepted rate)
   * - R9
     - R = 3, 5, 6 or 7 leaves loop positions empty or moves the subkey
       injection between stages, so 144/R is missed (R = 3 gives 72 cycles a
       line against 48).
     - medium
     - ``ROUNDS`` is 2, 4 or 8.
     - ``make unit-mac`` (72, 36 and 18 cycles a line at R = 2, 4 and 8),
       ``workload`` (``line_check_cycles`` at R = 2)
   * - R10
     - The units imply about 9,300 flops, 3,100 to 3,400 um2 of scan flops
       alone, against 4,400 um2 planned for all cells. A 96 x 192 um slice
       lands at 57 to 61%.
     - high
     - The slice and the top are sized from the first synthesis: slice core
       140.292 x 280.8 um, top 1,276.128 x 332.640 um (see F1).
     - first synthesis count, floorplan check of the placed slice (52.8%), top
       placement on the placed slice's views
   * - R11
     - A clock trunk fed from the west edge reaches slice 7 about 742 um after
       slice 0, about 350 ps at SS, against 44 ps allowed at port registers.
     - high
     - The clock is carried to the middle of the row and fans out through a
       three-level H-tree with equal spans to every slice's clock pin.
     - clock latency and skew report on the routed top and flat timing: not run
       yet, no clock tree built
   * - R12
     - A 50 um checkerboard gives each net one bump per 5,000 um2, half the
       density that the first IR estimate assumed, so the top's share can fail
       with one feed point a bump.
     - medium
     - Two M9 straps under each bump column, one a net. Each bump is fed at
       five points 4 um apart. A slice power estimate comes before sizing. The
       split is 0.30% slice and 1.85% top.
     - top placement record (149 bumps, grid check passed, no supply shape
       over the keep-out). IR analysis at both levels with bump sources, slice 0
       reported apart: not run yet
   * - S1
     - In test mode, after the flops are cleared, a shifted-in state makes the
       engine read ``u_keys`` at address 5. Two capture cycles take the key into
       the engine's registers and the next shift carries it out. Repeated for
       64 addresses this yields every key, because the SRAM keeps its contents.
     - high
     - The ``u_keys`` wrapper forces its read data to zero while ``test_mode``
       is high, by a gate from the ``test_mode`` port that no scanned flop
       controls.
     - ``make unit-keys`` (the key wrapper returns zero at once when test mode
       rises and on a capture read in test mode; a copy without the gate
       fails), ``make scan-sim`` (shifting, then 64 capture rounds that each
       read one ``u_keys`` row holding its own key). On the routed a40f2ad
       slice no round leaks, and a copy without the gate fails in every round
       (``runs/handoff_slice_a40f2ad.rst``). On a final top: not run yet
   * - S2
     - Key A owns line L. A's write to L is buffered and A's read of L is held
       behind it. A commit gives L to key B. The write leaves, so the commit
       completes while the read still waits for ``fabric_req_ready``. Software
       lets B store a secret in L, and the read, checked under the old table,
       returns it to A without poison. A read already at the fabric does the
       same.
     - high
     - ``cfg_busy`` stays high until every read taken before the commit has
       returned its last beat, whether it was in the pipeline, the tracker or
       the fabric.
     - ``make model`` (model case M8), ``config`` (busy held by a read out at
       the fabric)
   * - S3
     - With the tracker full, writes A (tag 1) and B (tag 2) to line L are both
       retried, and only tag 1 is kept. A's resend is taken and clears the
       entry, a new write C to L is then taken, and B's resend lands after C.
       Memory ends with B's data instead of C's.
     - high
     - The retry list keeps every retried tag of a line in arrival order. Only
       the oldest is taken, and other requests to the line are retried while
       any remains.
     - ``make model`` (model case M7), ``tracker`` (a new request before the
       second retried request is resent)
   * - S4
     - Nothing in the slots, tracker or engine holds key K when a write with K
       is taken, and a load for K is written in the next cycle. The write takes
       its slot a few cycles later, is checked with the new key, fails every
       resend and is written poisoned.
     - high
     - A pending load first turns new requests for its key into retries, then
       waits until the request pipeline, slots, tracker and engine hold none.
     - ``config`` (key load behind a write under the old key)
   * - S5
     - A slot with key K waits for a resend while a load for K is pending, and
       the sender sends key-K requests to new lines every cycle. Each retry
       needs a list entry and a small list overflows. Retrying without an entry
       lets a later request overtake, and stalling the channel blocks the
       resend, so the load never completes and the slice hangs.
     - high
     - The sender keeps at most 64 requests open, reads included. The retry
       list has 64 entries, one for each open request, and takes load retries
       too. A request over the limit is retried unlisted and logged (code 5).
     - ``make model`` (model case M5), ``config`` (key load while a slot waits
       for its resend), ``tracker`` (66 reads behind a full tracker: 64 listed
       and served in list order, two logged with code 5)
   * - S6
     - The clock reaches a slice's clock pin about 470 ps after the
       ``guard_clk`` port (about 1,035 um at 0.45 ps/um). Counted from the port,
       a fabric output must reach the top's pin 889 - 27 - 445 = 417 ps after
       the edge, before its register is even clocked. Sign-off with an assumed
       latency passes, but the PHY and fabric owners are never told to match
       it, so in silicon outputs miss setup and inputs can miss hold.
     - high
     - Port budgets count from the mean clock arrival at the registers, and the
       neighbouring registers are assumed at the same mean insertion delay. The
       integration notes publish that delay for each corner.
     - constraints of both levels set against the mean arrival; flat timing
       and port-register skew on the routed 1b2ff0b levels
       (``runs/signoff_fifth.rst``); reference registers and insertion delays
       from ``make handoff`` and ``make measure`` in the integration notes
   * - F1
     - The first estimate of 9,300 flops and 24,000 cells a slice cannot hold
       with the interface's tables. The 64 slots, 64-entry retry list,
       16-entry tracker and 16 ranges, active and staged, hold about 13,800
       flops. The first synthesis measured 19,742 flops and 87,873 cells at
       R = 4, over the ceiling of 48,000.
     - high
     - The floorplans are sized from the measured count. ``ROUNDS`` is 2, the
       legal value nearest 24,000 cells, so a slice checks one line every 72
       cycles and misses the throughput goal of 36 set for R = 4.
     - first synthesis count. The cell limit and the throughput goal are still
       missed
   * - V1
     - The slice's outline goal of 41,100 um2 was the core that 54% needs, not
       the die. The routed slice's cells, taps and macros (22,135 um2) need a
       core of 40,991 um2 at 54%, and the 1.08 um margin makes the die 145.3 x
       288.5 um, 41,924 um2. On 41,100 um2 the slice would sit at 55.1%. The
       top's goal of 436,000 um2 was short in the same way.
     - high
     - The die goals are at most 42,000 um2 for the slice and 444,000 um2 for
       the top, derived under Outline goals in the specification.
     - sign-off's goals on ``die_area_um2`` and the own utilization measurement
       (``make measure``) on a slice resized to these figures: not run yet. The
       1b2ff0b slice (40,308 um2) reads 56.2% in ``make measure`` (run record
       make signoff at commit 2a01b7f on the 1b2ff0b builds)
   * - V2
     - 19 mV is 3% of the 0.63 V slow supply, and a slice draws more current at
       SS than at TT (53.9 against 51.7 mA), because the stated SRAM power is
       fixed and the leakage at 100 C is highest. A grid exactly on the old
       split at TT reaches 15.05 x 1.044 x 1.25 = 19.6 mV at SS.
     - high
     - The drop is solved at SS (``[power] corner`` in both levels' limits),
       and the shares are of 0.63 V: 1.00% for the slice and 1.35% for the top,
       2.35% against the 2.41% that 1.25 times peak power leaves.
     - sign-off's ``ir`` check at SS on both levels: not run yet. The own
       per-slice sum at 1.25 times (``make ir-peak``) on the 1b2ff0b databases:
       every slice misses 19 mV with the current at each via as the slice's
       solve feeds it (24.19 to 28.55 mV), and every slice holds it with the
       current spread evenly (worst ``u_slice7`` VSS 18.84 mV), run record
       Static drop of both grids, third analysis
   * - V3
     - The top's worst node is a clock tap buffer in the north band at 47 mV,
       which denser M7 landings over the slices cannot reach. The top's figure
       at the slices also grows with the power that sign-off gives a slice
       (49.3 mW against the estimate of 36.9 mW).
     - high
     - The north band's rows and straps are to be mended where the tap buffers
       draw their current. M7 landings lower the top's figure at the slices,
       and the split is 1.00% slice and 1.35% top of 0.63 V.
     - the top's sign-off ``ir`` check after a trial of the north-band grid:
       not run yet, no such trial has been built. Per-slice figures in
       ``make grid-analysis`` on the 1b2ff0b databases: the top's figure at the
       slices 9.03 to 16.50 mV (slice's spread, worst over the register file)
       or 4.01 to 8.73 mV (even spread), and the top's own cells 51.22 mV on
       VDD at ``guard_clk_tap_5`` (missed, run record Static drop of both
       grids, third analysis)
   * - V4
     - The own script added a slice fed at the M7 landings to a top solve that
       sank each slice's current at the middles of its M6 pins. The M6 between
       the landings and the pin middles then stood in both levels' figures,
       while sign-off's slice check, fed along the whole pins, holds none of it
       (5.82 against 2.90 mV on VSS).
     - high
     - ``make grid-analysis`` solves both levels with one boundary, the M7 to
       M6 landing vias. The slice is fed there and the top is solved down to
       them, and the two are added for all eight slices with ``u_slice0``
       apart.
     - ``make grid-analysis`` on the final databases at SS: not run yet, as no
       final design exists. On the 1b2ff0b databases every sum misses 15.2 mV
       with the slice's spread (``u_slice0`` 20.18 mV, worst ``u_slice1``
       22.84 mV) and holds it with an even spread (``u_slice0`` 11.06 mV, worst
       ``u_slice7`` 15.07 mV), run record Static drop of both grids, third
       analysis
   * - V5
     - The planned 90,000 cells a slice were below the 96,221 that the flow's
       synthesis of the frozen RTL counts. With the size check's ratio of 1.5
       on a ceiling of twice the plan, a slice of three times the plan would
       pass.
     - medium
     - The planned size is 96,000 cells, from the measured count, and the
       ceiling is 192,000, twice the estimate, because synthesis settings alone
       move the count by about half. The ratio of 1.5 is the command's own.
     - sign-off's ``size`` check on the slice with the revised limits: not run
       yet
   * - C1
     - The top's port delays count from one of its own registers, whose clock
       path took about 1,360 ps at SS from the west-edge pin. The timer gives
       such a delay no credit for the clock path that it shares with the
       capturing register, so with the 5% derates each port path into a
       slice lost about a tenth of both latencies. At global route 4,001 of
       these endpoints failed, by up to 137.9 ps.
     - high
     - ``guard_clk`` enters in the middle of the north edge, above the root
       of the H-tree, and the trunk along the band is gone. The slice pins
       then see about 403 ps at SS in place of 960 ps.
     - top global route with a probe at SS, run record Fifth top closure
       trial: 968 endpoints fail, by up to 77.7 ps; not routed yet

Model findings
--------------

The two Murphi models (``make model``) check the ordering and replay rules of
the interface. They found the cases below, each a trace that failed on the
rules as first written. The rules were changed in the
interface document and the RTL follows them. With the fixes both models run
without error (13.4 million and 1.5 million states). Cases M4 to M8 and P4 of
the Protocol models notes confirm rules that were already stated, and the
rows above cite them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Write W to line L takes a slot and read R to L is held behind it. W
       leaves, and before R is released a new request X to L finds no earlier
       write. X leaves ahead of R, and if X is a write, R returns X's data.
     - high
     - A line also has an earlier request while any request to it is held in
       the tracker.
     - ``make model``, ``random`` seeds 1 and 2 (order rule), bench
       ``tracker`` (reads streamed while the write ahead of them leaves)
   * - M2
     - Read R to L leaves for the fabric, then write W to L passes its MAC and
       leaves. Write done for W comes before R's data, against the rule that
       responses follow the order of the requests.
     - medium
     - The interface states that a write done can come before the read data of
       an earlier read to its line. R still returns the data from before W.
     - ``make model``, ``random`` seeds 1 and 2 (scoreboard allows it), bench
       ``tracker`` (a read held at the fabric while a later write leaves)
   * - M3
     - Two reads with key 5 are out at the fabric. A key load that clears key
       5's valid bit finds nothing in the pipeline, slots, tracker or engine,
       and is written. The reads then return data to a revoked key.
     - high
     - A key load also waits until every read queued or out at the fabric at
       its command has returned its last beat.
     - ``make model``, bench ``config`` (key revoked with reads out at the
       fabric)
   * - P1
     - With the tracker full, read R1 to L is retried at S4 in the cycle that
       the tracker releases its held read. Read R2 to L, compared before R1
       was listed, is held in the freed entry and overtakes R1's resend.
     - high
     - When S4 retries a request, every compared request to the same line
       behind it is retried as well.
     - ``make model``, bench ``tracker`` (retry in the decision stage as the
       tracker releases an entry)
   * - P2
     - Read R to L is compared while a write to L is in a slot, and the write
       leaves the next cycle. Write X to L, one cycle behind, finds no earlier
       write. R is held on its stale compare and X overtakes it.
     - high
     - When S4 holds a request, every compared request to the same line behind
       it is held as well, or retried when the tracker is full.
     - ``make model``, bench ``tracker`` (the read behind one compared just
       before the slot frees)
   * - P3
     - The forwarded retry of P1 also sends away the oldest retry-list entry
       of the line whenever a younger one is resent just ahead of it, so the
       line livelocks.
     - high
     - The oldest entry of the line is exempt from the forwarded retry.
     - ``make model``, bench ``tracker`` (a new read one cycle ahead of the
       oldest entry's resend)
