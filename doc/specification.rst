========================
Bukoba-VLU specification
========================

Bukoba-VLU is the non-blocking vector load unit of one performance core of a GPU-capable
application processor, which has eight of them. It accepts one decoded vector load per cycle,
forms up to ``LANES`` element addresses a cycle, groups the elements of each cycle by 64-byte
line, and probes the L1 data cache once per group. Hit data pass through an extract network
and a crossbar into a merge buffer that holds one row for each of 64 loads in flight. A group
that misses parks in a replay queue of 128 entries and is probed again when the cache reports
the fill, without holding up later loads. Completed loads retire in order to the vector
register file. A small APB register file on its own clock holds the enables, the watermarks,
the status and the event counters.

The block is one flat level, ``vlu``, built on ASAP7 at 800 MHz with 12 ``fakeregfile_64x64``
macros. Its ports and registers, and the rules that you can observe at them, are specified in
:doc:`interface`. This document describes how the block meets them.

Figures that rest on the macros' Liberty are marked as estimates, because the kit gives that
view at the typical corner only (0.7 V, 25 C).

Targets
=======

=======================================  ==================================================
Target                                   Value
=======================================  ==================================================
core clock ``clk``                       800 MHz (1.25 ns)
APB clock ``pclk``                       100 MHz, asynchronous to ``clk``
scan shift, both clocks                  100 MHz
setup corner                             SS, 0.63 V, 100 C
hold corners                             SS and FF
clock uncertainty                        35 ps setup, 8 ps hold
on-chip variation                        5% on cells and nets, 10% on the macros
port budgets                             see :doc:`interface`, section Ports
sustained hit throughput                 one line group a cycle
fill notice to replayed request          at most 5 cycles
cache response to merge-buffer write     at most 5 cycles
threshold voltages                       LVT unrestricted, SLVT at most 28% of cells
static IR drop                           2.5% of the supply on each rail
size                                     about 50,000 cells (estimate) and 12 macros
outline                                  about 1.6:1 at 52% starting utilization
layers                                   signals M1 to M7, power on M8 and M9
=======================================  ==================================================

Clocks, resets and modes
========================

All units run on ``clk`` except the APB registers, which run on ``pclk``. Each clock has
its own reset pin (``rst_n`` and ``preset_n``). Each pin goes through a ``vlu_sync``
two-stage synchronizer whose output drives the synchronous, active-high reset of every other
register in its domain (``core_reset`` and ``apb_reset``). No register has an asynchronous
reset, because no ASAP7 scan flop has one. The reset of each domain alone, and what you see at
the ports during and after it, are given in :doc:`interface`, section Resets.

There are two modes, ``func`` and ``shift``, with the same uncertainties. In ``shift``
``scan_en`` is high and both clocks run at 10 ns.

Data flow and pipeline
======================

A load flows south to north through address generation and probing, and a response flows
north to south through extraction and merging to retirement. Each flow is a fixed pipeline.
The cycle numbers below assume an empty pipeline and a cache that accepts at once.

Request side
------------

Cycle 0 is the dispatch transfer.

=====  =====  ==================  ============================================================
Cycle  Stage  Unit                Work
=====  =====  ==================  ============================================================
0      port   ``vlu_dispatch``    the load enters the two-entry dispatch buffer
1      D1     ``vlu_dispatch``    a slot (merge-buffer row) is taken in order from a ring of
                                  64, and vd, width and mask go to the slot table in
                                  ``vlu_retire``
2      A1     ``vlu_agen``        lane l forms ``l*stride``, or selects its index for a gather
3      A2     ``vlu_agen``        each lane adds the pass base, which starts at the base and
                                  advances by ``LANES*stride`` each pass
4      C1     ``vlu_coalesce``    the leader and its group are chosen and the group record is
                                  registered
5      P1     ``vlu_probe``       a replay wins over the new group, a replay entry is reserved,
                                  the record is written into it, and the request enters the
                                  three-entry request queue
6      port   ``vlu_probe``       the request is on ``l1_req_valid``
=====  =====  ==================  ============================================================

Element e of a load is handled in pass ``p = e / LANES`` by lane ``l = e % LANES``. A pass
whose elements fall into several lines takes one cycle in C1 for each line, and address
generation waits for it.

Response side
-------------

Cycle 0 is the response at the port.

=====  =====  ==================  ============================================================
Cycle  Stage  Unit                Work
=====  =====  ==================  ============================================================
1      R1     ``vlu_extract``     the response register at the north edge holds the response,
                                  the probe FIFO head is paired with it and popped, hit or miss
                                  goes to the replay queue, and each lane selects its word
2      R2     ``vlu_xbar``        the extract registers feed the crossbar, which steers each
                                  element to the bank of its destination
3      R3     ``vlu_merge``       the crossbar registers beside each bank load the bank write
                                  registers
4      M      ``vlu_merge``       the bank write registers drive the macros, and the row is
                                  written at the end of the cycle, at the same edge as the
                                  slot's outstanding count is decremented
5      W      ``vlu_retire``      the slot shows done, and the head slot's row is read from
                                  all 8 banks
6      W      ``vlu_retire``      the read data enter the three-entry output queue
7      port   ``vlu_retire``      the load is on ``vrf_wr_valid``
=====  =====  ==================  ============================================================

The extract metadata (slot, width, and each lane's valid bit, word offset and destination)
travel with the data from R1, so the probe FIFO entry is free once R1 has used it.

Wakeup side
-----------

Cycle 0 is the fill notice at the port.

=====  =====  ==================  ============================================================
Cycle  Stage  Unit                Work
=====  =====  ==================  ============================================================
1      Q      ``vlu_replay``      the fill register is compared with every parked entry of both
                                  banks, ready bits are set, and each bank selects its oldest
                                  ready entry, whose address the macro captures at the end of
                                  the cycle
2      Q      ``vlu_replay``      the macros read the record into the request queue
3      port   ``vlu_probe``       the replayed request is on ``l1_req_valid``
=====  =====  ==================  ============================================================

These three cycles are the wakeup loop. A group that woke in cycle 1 can be selected in the
same cycle, because the select works on the updated ready bits. When the fill notice arrives
with the miss response that names it, the two meet in R1 (the park bypass). The entry is then
written parked and ready at the end of cycle 1, selected in cycle 2, and its request is at the
port in cycle 4.

Address generation and coalescing
=================================

``vlu_agen`` has ``LANES`` lanes. A1 multiplies the stride by the lane's constant, which
needs at most one adder per lane, or selects the lane's index. A2 adds the pass base.
Indices and products are 48 bits wide and each sum is taken modulo 2^48.

``vlu_coalesce`` holds one pass of addresses and a pending bit per lane. In each cycle the
lowest pending lane is the leader, and each pending lane whose line matches the leader's
line joins its group. The group record is registered with the line, the slot, the width, and
for each lane a valid bit, the word offset and the destination element.

Probe unit and request queue
============================

``vlu_probe`` takes one request a cycle into the request queue. A replay read goes first. A
new group goes in only while a free replay entry can be reserved for it and the entries in
use are fewer than ``WMARK.REPLAY``, so every miss can park. The new group takes a free entry
in the bank with more free entries (bank 0 on a tie), and its record is written into that
entry's two macros in P1, as the request is sent. The record has landed long before any
response, which is what lets the park bypass work.

The probe FIFO holds the extract metadata and the entry number of each accepted request. It
has 8 entries, and it also sets the limit of 8 outstanding requests. ``l1_req_valid`` is the
request queue's head-valid flop, qualified by a term formed from flops only. The request is
shown while the FIFO holds fewer than 8 entries, or while it holds 8 and R1 pops one in the
same cycle. A full FIFO can therefore take a push in the cycle that it pops, which is
required for the depth derived in `Queue depths`_. While a request waits, the FIFO can only
drain, so a request once shown stays shown until it is accepted.

Replay queue
============

The replay queue has two banks of 64 entries. Each bank keeps its records in two macros
(record bits 63:0 and 127:64) and keeps per entry, in flops, a valid bit, the MSHR ID, a
ready bit and an in-flight bit. Together these give each entry one of four states.

=========  ==============================================================================
State      Meaning
=========  ==============================================================================
free       may be reserved by a new group
in flight  its request has been sent, and the response is awaited
parked     its group missed and waits for the fill notice of its MSHR ID
ready      its fill notice has come, and it waits for its replay read
=========  ==============================================================================

A new group's entry goes from free to in flight in P1. In R1 a hit frees the entry, and a
miss parks it with the MSHR ID at the end of cycle 1. A fill notice moves every parked entry
with a matching ID to ready, and the park bypass also makes a just-parking entry ready. The
replay read moves an entry from ready to in flight. A second miss parks it again with the new
MSHR ID and writes no macro. In-flight entries do not match a fill notice.

Each bank has an age matrix of ``64*63/2`` = 2,016 flops that orders its entries by
allocation. A newly reserved entry becomes the youngest, and a re-parked group keeps its age.
Each bank selects its oldest ready entry. The banks take turns among those that have a ready
entry, one replay read a cycle, and a read is started only while the request queue has room
for it, counting the reads in flight.

The wakeup loop (compare, ready update, select) must close in cycle 1 into the macro's read
address. An entry is selected when it is ready and every other entry of its bank is either
not ready or younger, a 63-term AND for each entry that maps well onto four-input AOI and OAI
cells. The late kit update bans those cells, which deepens this path, so the frozen design
must close it with margin (see `Internal paths`_).

Replay protocol findings
------------------------

The replay protocol and the park, wakeup and replay pipeline are model-checked in Murphi.
What the models check and leave out, what they found, and the decisions that their writing
required are kept in :doc:`replay_protocol`. Each counterexample there is also a testbench
run.

Merge buffer and retire
=======================

The merge buffer is 8 macros, one per 64-bit destination lane, sharing one row per slot. A
32-bit element e lands in bank ``e / 2`` at bit offset ``32 * (e % 2)``, and a 64-bit element e
in bank e. Each bank write uses the macro's bit write mask, so one group writes only its own
elements. Rows are not cleared, and retire sets each byte whose enable is clear to zero.

At allocation ``vlu_merge`` loads the slot's outstanding count with the number of enabled
elements. Each group decrements it by its element count at the edge that writes the group.
The slot is done when the count reaches zero, which is the cycle after the last write edge. A load
with no enabled element is done at once. ``vlu_retire`` reads the head slot's row from all 8
banks once that slot is done and the output queue has room, counting the read in flight. It
then pushes data, byte enables and vd into the output queue and frees the slot. A row is
not read at the edge at which it is written.

APB unit and crossings
======================

``vlu_apb`` holds ``CTRL``, ``WMARK``, ``ERR_ORPHAN`` and the APB state machine on ``pclk``.
The APB inputs are registered at the pins, the access is decoded from the registered setup
phase, and the reply comes from flops in the second access cycle. The counters and the
``STATUS`` levels live on ``clk`` and are fed by one-cycle events from the other units.

Configuration crosses to ``clk`` by a free-running toggle handshake. The ``pclk`` side copies
both registers into a held register, flips a request toggle, and holds the copy until the
acknowledge toggle returns through a ``vlu_sync``. The ``clk`` side sees the request through
its own ``vlu_sync``, captures the held copy and returns the acknowledge. The next transfer
starts at once, so the core's copy is refreshed about every 5 ``pclk`` cycles (1 to launch, 2
or 3 to synchronize the acknowledge, and about 4 ``clk`` cycles on the other side). A write
that arrives during a transfer waits for it and goes with the next one, which lands within
about 7 ``pclk`` cycles, inside the 10 of the interface. The first transfer that lands after a
core reset sets ``cfg_valid``, which releases dispatch and new probes. For 3 cycles after a
core reset the ``clk`` side lets its acknowledge follow the request without a capture, so the
first capture is of a transfer launched after its synchronizers have settled.

Status crosses to ``pclk`` by a free-running snapshot handshake of the same form. The ``clk``
side captures all status fields and counters into a held snapshot in one cycle, and the
``pclk`` side copies the snapshot into its read registers when the acknowledge arrives. A read
returns a snapshot at most two round trips old, again inside 10 ``pclk`` cycles. An orphan
response is remembered on ``clk`` until a snapshot carries it, and that snapshot sets
``ERR_ORPHAN``.

Only the toggles pass through synchronizers. The data that they qualify are held stable from
before the toggle flips until after it is seen, so the buses need no synchronizer of their
own.

Wrappers, scan and clock gating
===============================

Three wrappers hide the cells that the flow must treat specially.

==================  =============================================================================
Wrapper             Contents
==================  =============================================================================
``vlu_sram_64x64``  one ``fakeregfile_64x64`` (``u_macro``), read and write clocks both tied to
                    ``clk``, active-high enables and a bit write mask
``vlu_clock_gate``  one ``ICGx1_ASAP7_75t_L`` with its enable, and its test enable on ``scan_en``
``vlu_sync``        two flops in series, the input driving the first stage only
==================  =============================================================================

The project keeps its own behavioural model of the macro, because the kit's model has
different ports. A read and a write of one row at one edge return the old data in that model,
and the design does not do it.

Wide registers that hold their value for many cycles (512-bit data and the group records) are
clocked through ``vlu_clock_gate``. Other enables are multiplexers. All flops are scan
flops (SDFH, whose output is QN only). There are 16 chains on ``clk`` and one on ``pclk``,
stitched by location after global placement. No chain mixes clocks or ends on the first stage
of a synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low and are listed
as inserted. With about 15,000 flops on ``clk`` (estimate), each ``clk`` chain is about 940
flops long and takes about 9.4 µs to load at 100 MHz.

Floorplan
=========

Outline
-------

The outline is sized from the first synthesis at 52% utilization, counting the macros as
used area, with a width to height ratio of 1.6. The estimate of `Sizes and estimates`_ gives
about 9,300 µm² of cells, and the macros take 2,809 µm².

The core area is (9,300 + 2,809) / 0.52, about 23,290 µm², which at 1.6:1 gives a width W of
about 193 µm and a height H of about 121 µm.

W and H are snapped to the site grid (0.054 µm) and to whole rows (0.27 µm). The outline is
fixed at RTL freeze and does not change afterwards.

Placement
---------

The response enters at the north edge and leaves as register-file writes at the south edge,
so the merge row lies across the middle, a little below it. Dispatch enters at the south
edge and its requests leave at the north edge, so the address path runs from the south band
up to the replay banks and the request queue at the north edge.

=======================  ===========================================================================
Object                   Place
=======================  ===========================================================================
merge banks 0 to 7       centred at y = 47H/116 (y 35 to 63 at H = 121 µm), four back-to-back pairs
                         centred at x = W/8, 3W/8, 5W/8 and 7W/8, even banks R0 (pins west), odd
                         banks MY (pins east)
replay banks 0 and 1     flush with the north core edge (y = H - 28 to H), bank 0's pair centred at
                         x = 0.35 W and bank 1's at 0.65 W, back to back, pins facing outwards
north edge pins          ``l1_rsp_data`` over the full width in bit order except above the replay
                         pairs, request, fill and response control at the centre between the pairs
south edge pins          ``vrf_wr_data[64b+63:64b]`` and ``vrf_wr_be[8b+7:8b]`` under merge bank b,
                         ``dsp_*`` spread along the same edge with the control pins at the centre
west edge pins           ``clk`` and ``rst_n`` at mid-height, APB in the south-west, scan along the
                         edge
north band (y 63 to H)   response registers, extract lanes, request queue, replay logic
merge row channels       crossbar slice b and bank write registers beside bank b, probe FIFO
south band (y 0 to 35)   dispatch, address lanes, coalescer, retire queue, APB unit
=======================  ===========================================================================

Every macro has a 2 µm halo. No channel beside a macro is narrower than 14 µm, so every row
keeps its taps (25 µm apart). At W = 193 µm the gaps are as follows.

===========================================  ===========================  =========
Gap                                          Width                        At 193 µm
===========================================  ===========================  =========
core edge to merge pair 0 or 3               W/8 - 8.36 µm                15.8 µm
between merge pairs                          W/4 - 16.72 µm               31.5 µm
between the replay pairs                     0.3 W - 16.72 µm             41.2 µm
merge row to replay row                      H - 28 - 63 µm               29.6 µm
===========================================  ===========================  =========

The edge gap stays at 14 µm or more for any W of at least 179 µm. The north and south pins go
on M5 and M7, and the west pins on M4 and M6. The 512 response pins share the north edge
outside the replay pairs and the control pins between them, about 118 µm, or 0.23 µm a pin.
Signals route on M2 to M7.

Band densities
--------------

The densities below take each unit's area from `Sizes and estimates`_ and place it where its
data flow puts it. They are estimates and come before timing repair, which adds most in the
north band.

===========  ======================  ===========  ===========  ===============
Band         Rows (µm²)              Cells (µm²)  Density      With 10% growth
===========  ======================  ===========  ===========  ===============
north        9,900                   4,190        42%          47%
merge row    3,080                   1,400        45%          50%
south        6,560                   3,710        57%          62%
===========  ======================  ===========  ===========  ===============

The south band is the fullest, because it holds the dispatch buffer with its 512-bit index
copies, the slot table, the eight 48-bit adders of each address stage and the retire queue.
The north band is kept lighter on purpose, because it carries the 512-bit response fan-out
and the replay select, which grow most under timing repair. The trial placement's density
map decides. If it shows the south band above 65%, the merge row moves up by about 5 µm,
which gives about 47% north and 49% south and keeps all gaps above 14 µm.

Power grid
==========

=========  ===========  =======================================================================
Layer      Direction    Use
=========  ===========  =======================================================================
M1, M2     along rows   rails of the standard-cell rows
M5         vertical     straps, joined to the rails and, over each macro, to its M4 rails
M6         horizontal   straps
M7         vertical     mesh, shared with signals
M8         horizontal   mesh
M9         vertical     mesh and the block's supply pins
=========  ===========  =======================================================================

The static drop limit is 2.5% of the supply on each rail, 15.75 mV at 0.63 V. The analysis
takes 1.5 mW for each macro, about 2.4 mA at 0.63 V and 29 mA for all 12, and takes the logic
current from the activity of the sustained workload run. The block is one flat level, so the
whole limit belongs to it, and the chip must budget its own drop on top.

Clock structure
===============

``clk`` enters at the middle of the west edge and drives one tree over the whole core. The
port registers stay within 30 ps of the tree's mean arrival, because the port budgets count
from that arrival. The macros' 24 clock pins hang on the same tree but arrive about 40 ps
ahead of the mean.

The early clock is what keeps the 1,704 macro inputs out of hold repair. Each input needs 50 ps
of hold (estimate) plus 8 ps of uncertainty, while an SDFH flop gives 27 to 34 ps of
clock-to-output at FF. With a balanced clock each input would lack 24 to 31 ps, and fixing
that with buffers alone would take about 3,400 to 5,100 cells. With the macro clock 40 ps
early each input has 9 to 16 ps to spare, so the offset must not fall below about 31 ps. All
of these figures are estimates. The offset also moves the macro read data 40 ps earlier, at
the cost of 40 ps on the paths into the macros. The late kit update bans hold buffers, so any
hold repair that remains must use ordinary buffers.

``pclk`` enters at the south-west and drives a small tree over the APB unit. ``clk`` and
``pclk`` are asynchronous and each path between them goes through a ``vlu_sync`` or is a held
bus qualified by one. Clock gates sit in the tree as its last stage before the wide registers.

Sizes and estimates
===================

Port budgets
------------

Each budget counts from the mean clock arrival, so the block keeps the rest of the cycle. The
port registers may sit up to 30 ps from the mean.

===============================  ========  ===========  =============  =============
Ports                            Outside   Left         Less 35 ps     Less 30 ps
                                           (of period)  uncertainty    skew
===============================  ========  ===========  =============  =============
cache request and response       810 ps    440 ps       405 ps         375 ps
fill notice                      690 ps    560 ps       525 ps         495 ps
dispatch                         560 ps    690 ps       655 ps         625 ps
register-file write              625 ps    625 ps       590 ps         560 ps
APB (10 ns)                      4 ns      6 ns         5,965 ps       5,935 ps
===============================  ========  ===========  =============  =============

What remains covers the register's clock-to-output (about 60 to 90 ps for an SDFHx1 at SS)
or its setup (about 25 ps), the wire to the pin and 5% OCV. At the cache ports that leaves
about 260 ps of wire and, on ``l1_req_valid``, one gate. This is why no port has logic
between its pin and its register.

Internal paths
--------------

The macro figures are estimates (typical Liberty: 218 ps clock to read data, 50 ps setup and
50 ps hold on each input). Each budget is one 1.25 ns cycle less 35 ps of uncertainty.

============================================  =============================================  ========
Path                                          Budget                                         Left
============================================  =============================================  ========
wakeup loop, fill register to macro read      1,215 - 40 (early macro clock) - 50 (setup)    1,055 ps
address                                       - 70 (clock to output)
replay read, macro to request queue           1,215 - 178 (218 - 40) - 25 (setup)            1,012 ps
merge write, bank write register to macro     1,215 - 40 - 50 - 70                           1,055 ps
retire read, merge macro to output queue      1,215 - 178 - 25                               1,012 ps
extract, response register to R2              1,215 - 70 - 25                                1,120 ps
============================================  =============================================  ========

Record and macros
-----------------

A group record holds the line (42 bits), the slot (6), the width (1), and for each lane a
valid bit, the word offset (4) and the destination element (4). That is
``42 + 6 + 1 + 9 * LANES`` bits, 121 with ``LANES`` = 8, which fits the 128 bits of two
macros and sets 8 as the largest lane count. Record bits 127:121 are not written.

Each macro has 142 inputs besides its clocks (64 write data, 64 write mask, two 6-bit
addresses and two enables), so the 12 macros have 1,704. Each is 8.36 µm by 28.0 µm, and the
12 take 12 x 234.08 = 2,809 µm².

Queue depths
------------

================  =====  ====================================================================
Queue             Depth  Reason
================  =====  ====================================================================
dispatch buffer   2      ``dsp_ready`` is registered, so a load can arrive in the cycle after
                         the buffer has stopped draining
probe FIFO        8      an entry is held from acceptance (cycle t) to R1 (cycle t + L + 1),
                         L + 1 cycles, so 8 entries sustain one request a cycle up to L = 7
request queue     3      a replay read started in cycle k lands at the end of k + 1 and leaves
                         at the end of k + 2, so its credit is held 3 cycles
output queue      3      the same, for the retire read and ``vrf_wr_ready``
slot ring         64     a hit load holds its row about 13 + L cycles, so at one load a cycle
                         and L = 7 a miss can take about 44 more cycles before dispatch stops
replay queue      128    two groups for each of the 64 loads in flight
================  =====  ====================================================================

The credits of the request and output queues count reads in flight, so a drop of
``l1_req_ready`` or ``vrf_wr_ready`` does not lose a read that has already started.

Flops and cells
---------------

The area assumes 0.3645 µm² for each flop (SDFHx1) and about 0.10 µm² for each other cell.
All figures are estimates for ``LANES`` = 8.

================  ====================================================  ======  ======  ========
Unit              Main registers                                        Flops   Cells   Area µm²
================  ====================================================  ======  ======  ========
``vlu_dispatch``  buffer 2 x 631 bits, counters                          1,300   2,000   540
``vlu_agen``      2 stages x 8 lanes x 48 bits, pass base and step      900     7,500   990
``vlu_coalesce``  pass addresses 8 x 48 bits, group record              500     2,500   380
``vlu_probe``     probe FIFO 8 x 86 bits, request queue 3 x 129 bits    1,100   2,400   530
``vlu_extract``   response register 518 bits, R2 lanes 8 x 64 bits      1,030   6,500   920
``vlu_xbar``      R3 data 512 bits, word enables, slot, count           600     4,500   610
``vlu_merge``     bank write registers 8 x 73 bits, counts 64 x 5 bits  1,000   2,100   480
``vlu_retire``    output queue 3 x 581 bits, slot table 64 x 22 bits    3,150   6,200   1,450
``vlu_replay``    entry flops 128 x 7, age matrices 2 x 2,016           5,100   17,000  3,050
``vlu_apb``       registers, 6 counters, snapshot copies                700     1,600   350
total                                                                   15,380  52,300  9,300
================  ====================================================  ======  ======  ========

The replay select takes about 7,000 cells and the age-matrix update about 4,000, which makes
the replay queue the largest unit. Each address lane costs about 2,300 cells across address
generation, coalescing, extraction and the crossbar. The first synthesis sets ``LANES``,
within 4 to 8, to come nearest the planned 50,000 logic cells. This estimate puts 7 lanes
nearest, but it is not accurate enough to choose between 7 and 8, so the synthesized count
decides. The clock tree, timing repair and any hold repair come on top and are counted in
the run table.

Late kit update
===============

After the frozen design closes, a late kit release bans every four-input AOI and OAI cell and
every hold buffer, and raises wire capacitance by 12% on M1 to M3 and 6% on M4 and M5. It is
applied as an ECO on the frozen database, which keeps the outline, macros and pins. The
capacitance lands on the response fan-out and the replay read path, and the cell ban deepens
the replay select, so the frozen design closes these paths with margin. The ECO has its own
sign-off configuration with the same limits.
