=============
Design review
=============

The plan was reviewed against the requirements before any design work began. The review
worked concrete cases through the plan step by step and recomputed its budgets, and it kept
only faults that it could show with a failing case. Findings R1 to R11 were fixed in the plan,
and :doc:`specification` and :doc:`interface` describe the fixed design. R12 to R14 came from a
second reading of the plan against the design as built. The design already handled each of
them, so they added tests and, for R14, a rule in :doc:`interface`. R15 came from the first
global route and moved the replay pairs. The last column names the testbench runs (by their
``+test`` plusarg), the Murphi runs of ``make model`` and the scenarios of
:doc:`replay_protocol`, or the flow results that cover the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss response naming MSHR m and the fill notice for m arrive in cycle 0. The record
       was written at the end of cycle 3 and could be selected only after that, so the replay
       reached the port in cycle 6, over the limit of 5.
     - serious
     - Each new request writes its record into its reserved entry as it is sent. A miss sets
       only the entry's flops, and a fill meets its miss response in R1 (park bypass). The
       replay is at the port in cycle 4.
     - ``+test=fill_same_cycle`` (scenarios T1 and T3 of :doc:`replay_protocol`, checked to
       the cycle), and the pipeline model of ``make model`` in runs ``pipe_latency`` and
       ``pipe_short_bank``, with ``pipe_no_bypass`` failing as intended
   * - R2
     - Group G1 misses on m in the cycle of m's fill notice. G2, sent a cycle later to the
       same line, races the fill and is answered as a miss naming m. No notice follows, so
       retirement stops at G2's load and dispatch stops after 64 loads.
     - serious
     - The interface forbids a miss response naming m after m's fill notice. The cache
       answers such a lookup as a hit.
     - the message model of ``make model`` in run ``msg``, with ``msg_late_miss`` (scenario
       T2) ending in deadlock as intended, and the testbench's cache model, which asserts the
       rule in ``+test=miss_ooo`` and ``+test=random``
   * - R3
     - A retire read issued in cycle k lands at the end of k + 1. A two-entry queue whose
       credit returns in k + 3 reads only two cycles in three, and a drop of
       ``vrf_wr_ready`` loses the row already read. The replay read into the request queue
       has the same turn.
     - serious
     - Three-entry output and request queues, with credits that count reads in flight.
     - ``+test=backpressure``, ``+test=workload`` measuring one group a cycle, and
       ``+test=replay_order``, which fills the 128-entry replay queue with misses on one MSHR
       ID, replays it, in part behind a held ``l1_req_ready``, and checks the order across
       banks and by age, and every retire. The pipeline model of ``make model`` checks that
       the request queue never overflows (runs ``pipe_latency``, ``pipe_progress`` and
       ``pipe_short_bank``), and fails without the read in flight in the replay credit
       (scenario T4) or the same-cycle select in the new-request credit (T5). The bench
       replays T4 and T5 cycle for cycle at the start of ``+test=backpressure``.
   * - R4
     - A 32-bit load with base 0x1000 and stride 4 gave element 9 (pass 1, lane 1) the
       address 0x1004 instead of 0x1024. With ``LANES`` = 6 and e = 8p + l, elements 6, 7,
       14 and 15 were never generated.
     - serious
     - Element e = ``LANES``\*p + l, with a pass base that starts at the base and advances by
       ``LANES``\*stride each pass.
     - ``+test=strided`` (two-pass and negative strides), ``+test=gather`` and
       ``+test=random`` at the default ``LANES`` = 4, against the reference model
   * - R5
     - Each probe FIFO entry was held from the request to the park write, L + 4 to L + 5
       cycles for a cache latency L, so 8 entries gave 8/9 group a cycle at L = 5.
     - minor
     - The extract metadata travel with the data from R1, where the entry is freed. The
       credit that makes 8 entries enough at L = 7 is R13.
     - ``+test=long_latency``, with the testbench's cache at L = 7, and the limit of 8
       outstanding requests, which the cache model checks in every run. The pipeline model
       checks that the probe FIFO never overflows in the same three runs as R3, and fails
       when ``l1_req_valid`` is not held low with the FIFO full (scenario T6). It has 2 FIFO
       entries, no pop term in the credit and no throughput measure
   * - R6
     - Dispatch is disabled and both watermarks lowered, then ``rst_n`` is pulsed alone. The
       core's copy returns to its defaults, no toggle edge follows, and a load is accepted in
       the first cycle after reset while APB still reads disabled.
     - serious
     - The configuration handshake runs freely. After a core reset ``dsp_ready`` and new
       requests stay low until the first transfer lands.
     - ``+test=core_reset`` (non-default values, reset in mid-traffic, a load presented in
       the first cycle after reset)
   * - R7
     - An ``rst_n`` pulse of 0.8 ns between clock edges is never seen by the core's
       synchronizer, while an L1 that clears on the level drops 8 outstanding requests, and
       the unit waits forever.
     - minor
     - Each reset is held low for at least 3 cycles of its own clock, and the L1 shares that
       rule.
     - the rule in :doc:`interface`, kept by every reset in ``+test=core_reset`` and
       ``+test=apb_reset``
   * - R8
     - Writing 0 to ``WMARK.LOADS`` stops dispatch with no error.
     - minor
     - A write out of range sets ``apb_pslverr`` and leaves the register unchanged.
     - ``+test=apb_regs`` (writes of 0, 65 and 129, with read-back)
   * - R9
     - The replay pairs at core x 55 to 72 and 110 to 127 overlapped merge pairs 1 and 2 in
       x with 5 µm between the rows, leaving 1 µm of rows between the halos.
     - serious
     - Replay pairs flush with the north core edge, the merge row at core y 35 to 63, and no
       response pins above the replay pairs.
     - the floorplan check (``scripts/check_floorplan.tcl`` in CI). The trial placement has
       no run record yet
   * - R10
     - The north band held about 4,010 µm² of cells in 6,136 µm² of rows (65%, 71 to 81%
       after growth) against 42% in the south band, in the band that carries the response
       fan-out.
     - serious
     - The floorplan of R9 and the probe FIFO in the merge-row channels. The specification's
       estimate is now 50% north, 51% in the merge row and 60% south before growth, with the
       merge row to move up 5 µm if the trial placement shows the south band above 65%.
     - the density and congestion maps of the trial placement, which has no run record
       yet
   * - R11
     - The dispatch buffer and slot table need about 2,700 flops, not 1,900, the replay
       select about 7,000 cells, and the 1,704 macro inputs 24 to 31 ps of hold at FF, about
       3,400 to 5,100 buffers if fixed by buffers alone.
     - minor
     - The size table was corrected, the macros are clocked about 40 ps ahead of the
       register tree's mean arrival, and the core is sized from the first synthesis.
     - the run record "First synthesis and the lane count" (59,484 logic cells at
       ``LANES`` = 4, which set the lane count). The clock tree stage inserted 7,382 hold
       buffers (run r15, runs/netlist_names.rst), more than the estimate. Of r10's 7,950,
       about 150 led to macro inputs and 3,869 to scan inputs (runs/clock_tree.rst)
   * - R12
     - A 32-bit gather with base 0x1000, index 0x40 in element 8 and ``dsp_stride`` left at
       0x100. A pass base that advanced by ``LANES``\*stride for a gather too would read
       element 8 (pass 2 at ``LANES`` = 4) at 0x1840 instead of 0x1040.
     - serious
     - None needed. The pass base of a gather is the base in every pass, and the stride is
       ignored.
     - ``+test=gather``, whose first four loads are gathers with every element enabled, later
       elements on other lines, and strides of 0x100, 0x1234560, -0x200 and -0x1000. Every
       random gather of the run also carries a random stride
   * - R13
     - At a cache latency of 7 a probe FIFO entry taken in cycle t is freed in R1 at the end
       of cycle t + 8. A credit taken from the FIFO count alone sees the free a cycle later,
       so 8 entries make a loop of 9 cycles and 8/9 group a cycle.
     - minor
     - None needed. The probe credit counts the entry that R1 frees in the same cycle, so a
       full FIFO takes a push in the cycle it pops and the loop is 8 cycles.
     - ``+test=long_latency``, whose cache answers a request accepted in cycle t in cycle
       t + 7 and which requires 0.995 group a cycle. It measures 1.000 with 8 requests
       outstanding
   * - R14
     - Software writes 1 to clear ``ERR_ORPHAN``, and an orphan response arrives a
       ``pclk`` cycle later. The plan carries the sticky bits across with the status
       snapshot and leaves the clear unordered against a later set, so a clear that crosses
       to ``clk`` or lands a few cycles late erases the new error.
     - minor
     - None needed in the RTL. The bit is held on ``pclk``, cleared there at once and set by
       a snapshot, which wins. :doc:`interface` now gives the outcome for an orphan response
       before and after the clear.
     - ``+test=apb_regs``, which reads ``STATUS`` straight after each clear, and sends an
       orphan response in the first or second ``pclk`` cycle after a clear at four phases of
       the snapshot loop, expecting bit 16 set 10 ``pclk`` cycles later
   * - R15
     - Replay pair 0 stood above merge pair 1, and pair 1 above merge pair 2. A macro blocks
       M1 to M4, so horizontal wires crossing either column detour over M6 or through the
       30 µm channel between the rows. The first global route after the clock tree overflowed
       by 50,096 in one round, almost all horizontal and within those two columns.
     - serious
     - Replay pairs centred at x = W/4 and 3W/4, between the merge pairs. The response pins
       move with them, so that none lies above a replay pair.
     - the global route of the placed design, one round: 26,766 overflow with the old
       floorplan and 1,865 with the new one (runs/global_route.rst), and the floorplan check
   * - R16
     - A core reset begins at the ``clk`` edge just ahead of the ``pclk`` edge that copies a
       status snapshot. The reset cleared the held snapshot at that edge, so the copy could take
       some bits from the old snapshot and some cleared, and a counter could read a value that
       it never held.
     - minor
     - The held snapshot has no reset and changes only at a capture, which the handshake keeps
       away from a copy. Its orphan flag is one bit and keeps its reset. A core reset now leaves
       the last snapshot readable until the first one after it lands, as :doc:`interface`
       (Core reset alone) states.
     - ``+test=core_reset``, which holds a core reset for 240 cycles in idle at three phases of
       the snapshot loop and reads three counters through it. With the reset on the snapshot,
       19 of 32 reads while ``rst_n`` was low returned 0 (run record "Function checks", section
       "Status snapshot and orphan responses at a reset")
   * - R17
     - An orphan response arrives two ``pclk`` cycles before ``rst_n`` falls. Its snapshot has
       not reached ``pclk`` when the reset clears the pending flag, so ``ERR_ORPHAN`` never
       sets, and no rule said whether it should.
     - minor
     - None in the RTL. :doc:`interface` (Orphan responses near a reset) gives the outcome for
       each case, and leaves it free for a response in the last 10 ``pclk`` cycles before
       either reset.
     - ``+test=core_reset`` (a response while the core is in reset, and one in the first cycle
       after the reset) and ``+test=apb_reset`` (a response more than 10 ``pclk`` cycles before
       the reset, and one during it)
