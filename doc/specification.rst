========================
Bukoba-VLU specification
========================

Bukoba-VLU is the non-blocking vector load unit of one performance core of a GPU-capable
application processor, which has eight of them. It accepts one decoded vector load per cycle,
forms up to ``LANES`` (4 by default) element addresses a cycle, groups the elements of each
cycle by 64-byte line, and probes the L1 data cache once per group. Hit data pass through an
extract network and a crossbar into a merge buffer that holds one row for each of 64 loads in
flight. A group that misses parks in a replay queue of 128 entries and is probed again when
the cache reports the fill, without holding up later loads. Completed loads retire in order
to the vector register file. A small APB register file on its own clock holds the enables,
the watermarks, the status and the event counters.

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

``core_reset`` reaches about 9,900 gate inputs and the dispatch unit's ``read_select`` about
1,300. The placement stage builds both distributions by location (``flow/fanout_trees.tcl``):
the register's output and any inverter below it each drive a tree of buffer levels, one buffer
at the centre of its loads in each square bin of the core (96, 32 and 8 µm for the reset; 64
and 16 µm for the read select). Left to the repairs, each net had become a chain of up to 12
or 13 large buffers: the reset chain was the worst setup class after global routing (run r52)
and after detailed routing (run r47), and the read select chain the worst after detailed
routing of run r53.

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

=====  ======  ==================  ===========================================================
Cycle  Stage   Unit                Work
=====  ======  ==================  ===========================================================
0      port    ``vlu_dispatch``    the pins are captured straight into a free entry of the
                                   two-entry dispatch buffer, through its clock gate
1      D1, A1  ``vlu_dispatch``,   the load at the buffer head takes the next slot
               ``vlu_agen``        (merge-buffer row) of a ring of 64 and registers vd,
                                   width, mask and element count for ``vlu_retire`` and
                                   ``vlu_merge``, and lane l forms ``l*stride`` by shift and
                                   add, or picks its index for a gather, beside the pass base
2      A2      ``vlu_agen``        each lane adds the pass base
3      C1      ``vlu_coalesce``    the lines of every pair of lanes are compared, and the
                                   results are registered with the pass
4      C2      ``vlu_coalesce``    the leader and its group are chosen and the group record is
                                   registered
5      P1      ``vlu_probe``       unless a replay read lands, the reserved replay entry is
                                   claimed, the record is written into its macros, and the
                                   request enters the three-entry request queue
6      port    ``vlu_probe``       the request is on ``l1_req_valid``
=====  ======  ==================  ===========================================================

The merge buffer and the slot table see the allocation in cycle 2. The line compares have a
stage of their own, so that C2 holds only the leader select and the group multiplexers.

Element e of a load is handled in pass ``p = e / LANES`` by lane ``l = e % LANES``. Address
generation takes one pass a cycle, and the coalescer holds a pass until its last group has
left, one group a cycle. A pass with no enabled element costs one cycle in A1 and none in the
coalescer. The passes after the last enabled element are skipped, and a load with no enabled
element makes no group.

Response side
-------------

Cycle 0 is the response at the port.

=====  =====  ==================  ============================================================
Cycle  Stage  Unit                Work
=====  =====  ==================  ============================================================
1      R1     ``vlu_extract``     the response register at the north edge holds the response,
                                  the probe FIFO head is paired with it and popped, hit or miss
                                  goes to the replay queue, and each lane selects its word with
                                  a one-hot select into its R2 register
2      R2     ``vlu_xbar``        the R2 registers feed the crossbar, which steers each
                                  element to the bank of its destination
3      R3     ``vlu_merge``       the crossbar registers beside each bank load the bank write
                                  registers
4      M      ``vlu_merge``       the bank write registers drive the macros, and the row is
                                  written at the end of the cycle, at the same edge as the
                                  slot's outstanding count is decremented
5      W      ``vlu_retire``      the slot shows done, and the head slot's row is read from
                                  all 8 banks
6      W      ``vlu_retire``      the read data, with each byte whose enable is clear set to
                                  zero, enter the three-entry output queue
7      port   ``vlu_retire``      the load is on ``vrf_wr_valid``
=====  =====  ==================  ============================================================

The extract metadata (slot, width, and each lane's valid bit, word offset and destination)
travel with the data from R1, so the probe FIFO entry is free once R1 has used it. The
response register samples the pins in every cycle with no clock gate, because its data are
used only in the next cycle. Each R2 lane and each R3 bank has its own clock gate.

Wakeup side
-----------

Cycle 0 is the fill notice at the port.

=====  =====  ==================  ============================================================
Cycle  Stage  Unit                Work
=====  =====  ==================  ============================================================
1      Q      ``vlu_replay``      the fill register is compared with every parked entry of both
                                  banks, ready bits are set, each bank selects its oldest ready
                                  entry, and the bank grant drives the macro read address,
                                  which is captured at the end of the cycle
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

``vlu_agen`` has ``LANES`` lanes. A1 multiplies the stride by the lane's constant with
shifts and at most one adder per lane, or selects the lane's index. It also forms the pass
base, which is the base in pass 0 and for a gather, and advances by ``LANES*stride`` each
pass. A2 adds the pass base. Indices and products are 48 bits wide and each sum is taken
modulo 2^48.

``vlu_coalesce`` holds one pass of line addresses, the pairwise compares of C1 and a pending
bit per lane. In each cycle of C2 the lowest pending lane is the leader, and each pending lane
whose line matches the leader's line joins its group. The group record is registered with the
line, the slot, the width, and for each lane a valid bit, the word offset and the destination
element. Its layout is given in `Record and macros`_.

Probe unit and request queue
============================

``vlu_probe`` takes one request a cycle into the request queue. A replay read started in
cycle t enters the queue in cycle t + 1, and only the new group of that cycle waits. A new
group goes in only while a replay entry is reserved for it and the entries in use are fewer
than ``WMARK.REPLAY``, so every miss can park. When two places of the queue are taken and a
woken group waits from an earlier cycle, the new group also leaves the last place to the
replay. A replay read is started only while the queue has room for it, counting the read in
flight.

The reservation is a register. At the end of each cycle it names the lowest free entry of the
bank with more free entries (bank 0 on a tie), counted over the entries free at the start of
the cycle less the one claimed in it. An entry freed by a hit is counted from the next cycle.
In P1 the new group's record is written into the reserved entry's two macros, as the request
is sent. The record has landed long before any response, which is what lets the park bypass
work.

The probe FIFO holds the extract metadata and the entry number of each accepted request. It
has 8 entries, and it also sets the limit of 8 outstanding requests. ``l1_req_valid`` is the
request queue's head-valid flop ANDed with the probe credit, which is true while the FIFO
holds fewer than 8 entries or R1 pops one in the same cycle. The credit is an AND-OR of flops
(the FIFO count, the response register's valid and the FIFO's own valid), placed between the
head flop and the pin on purpose, which makes ``l1_req_valid`` the one output that does not
come straight from a flop. A registered valid cannot see the pop of its own cycle, so it would
sustain one request a cycle only up to a cache latency of 6. With the credit a full FIFO takes
a push in the cycle that it pops, and one request a cycle holds up to a latency of 7 (see
`Queue depths`_). While a request waits, the FIFO can only drain, so a request once shown
stays shown until it is accepted.

Replay queue
============

The replay queue has two banks of 64 entries. Each bank keeps its records in two macros
(record bits 63:0 and 127:64) and keeps per entry, in flops, a valid bit, the MSHR ID, a
ready bit and an in-flight bit. Valid means that the entry is in use. It is set when the
entry is claimed and cleared by a hit. In-flight is set at the claim and at the replay grant,
and cleared by the response. Together these give each entry one of four states. The models
of :doc:`replay_protocol` encode the same states with valid meaning parked.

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
with a matching ID to ready, and the park bypass also makes a just-parking entry ready. A
fill notice matches only entries that are valid and not in flight. The replay read moves an
entry from ready to in flight. A second miss parks it again with the new MSHR ID and writes
no macro.

Each bank has an age matrix of ``64*63/2`` = 2,016 flops that orders its entries by
allocation. A newly reserved entry becomes the youngest, and a re-parked group keeps its age.
Each bank selects its oldest ready entry, so replays leave each bank in age order. The banks
take turns among those that have a ready entry, one replay read a cycle, and the turn passes
to the other bank after each grant. After a core reset bank 0 holds the turn.

The wakeup loop (compare, ready update, select) must close in cycle 1 into the macro's read
address. An entry is selected when it is ready and every other entry of its bank is either
not ready or younger, a 63-term AND for each entry that maps well onto four-input AOI and OAI
cells. The late kit update bans those cells, which deepens this path, so the frozen design
must close it with margin (see `Internal paths`_). The fill notice is registered four times,
once for each half of each bank, so that each copy feeds the compares of 32 entries. A single
register fed all 128 compares through two levels of large buffers, about 250 ps of the loop
in the first placement.

Replay protocol findings
------------------------

The replay protocol and the park, wakeup and replay pipeline are model-checked in Murphi.
What the models check and leave out, what they found, and the decisions that their writing
required are kept in :doc:`replay_protocol`, with each counterexample as a scenario at the
ports. :doc:`design_review` lists the scenarios, model runs and testbench runs that cover
each finding. At full size the reservation, age and turn rules are checked by the testbench
run ``+test=replay_order``. It fills the 128-entry queue with misses on one MSHR ID, wakes it
at once and then in steps that reverse the age of every pair of entries, and checks the bank
and age of every replay and every retire.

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
banks once that slot is done and the queued entries plus the read in flight are fewer than
3. It then pushes data, byte enables and vd into the output queue. The head starts at slot 0
after a core reset and moves in ring order. The load keeps its slot until ``retire_done``, a
flop set in the cycle after its register-file transfer, and dispatch counts it in flight
until then. A row is not read at the edge at which it is written.

APB unit and crossings
======================

``vlu_apb`` holds ``CTRL``, ``WMARK``, ``ERR_ORPHAN`` and the APB state machine on ``pclk``.
The APB inputs are registered at the pins, the access is decoded from the registered setup
phase, and the reply comes from flops in the second access cycle. The counters and the
``STATUS`` levels live on ``clk`` and are fed by one-cycle events from the other units, each
one cycle after its event at the ports. An event counts if ``CNT_EN``, as held on ``clk``, is 1
in the cycle of the event.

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

An APB reset clears the request toggle, and the ``clk`` side must not take that change for a
transfer. A third ``vlu_sync`` carries the APB domain's synchronized reset to ``clk``
(``apb_running``), and while it shows the reset the acknowledge follows the request without a
capture. It falls one ``pclk`` cycle before the reset can change the toggle and rises one
``pclk`` cycle before the first transfer after the reset, so the core keeps its configuration
through the reset and takes the reset values from that first transfer. The held register has no
reset. Each transfer loads it, the first one after every APB reset included, so the reset never
changes it under a capture.

Status crosses to ``pclk`` by a free-running snapshot handshake of the same form. The ``clk``
side captures all status fields and counters into a held snapshot in one cycle, and the
``pclk`` side copies the snapshot into its read registers when the acknowledge arrives. A read
returns a snapshot at most two round trips old, again inside 10 ``pclk`` cycles.

The held snapshot has no reset. The ``pclk`` side can be copying it at the edge where a core
reset begins, and a snapshot cleared at that edge could be copied with some bits old and some
cleared. Only a capture changes the snapshot, and the handshake keeps every capture away from a
copy. A core reset therefore leaves the last snapshot readable, and the first capture after the
reset takes the cleared counters. After power-on the snapshot is undefined until its first
capture, which lands within 10 ``pclk`` cycles of the end of the later reset.

An orphan response is remembered on ``clk`` until a snapshot carries it, and that snapshot sets
``ERR_ORPHAN``. A write of 1 clears the bit on ``pclk`` in its first access cycle, and a
snapshot that sets it in the same cycle wins. The clear never reaches ``clk``, so it cannot
erase an orphan response that arrives after it. The orphan flag of the held snapshot keeps its
core reset, because a flag left set would set ``ERR_ORPHAN`` again after a clear. It is a single
bit, so a copy at the reset edge takes it whole. A core reset drops an orphan response that no
copy has carried to ``pclk`` yet, and an APB reset clears ``ERR_ORPHAN``, so an orphan response
in the last 10 ``pclk`` cycles before either reset may not be seen. :doc:`interface` (Resets)
gives the outcome for each case.

Only the toggles and ``apb_running`` pass through synchronizers. The data that the toggles
qualify are held stable from before the toggle flips until after it is seen, so the buses need
no synchronizer of their own.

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
as inserted. The first synthesis has 13,715 flops on ``clk`` and 312 on ``pclk`` at
``LANES`` = 4, so each ``clk`` chain is about 860 flops long and takes about 8.6 µs to load at
100 MHz.

Floorplan
=========

Outline
-------

The outline is sized from the first synthesis at 52% utilization, counting the macros as
used area, with a width to height ratio of 1.6. At ``LANES`` = 4 the synthesized cells take
9,291 µm², and the macros take 2,809 µm² by their LEF outline.

The core area is (9,291 + 2,809) / 0.52, about 23,270 µm², which at 1.6:1 gives a width W of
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
                         x = W/4 and bank 1's at 3W/4, between the merge pairs below, back to
                         back, pins facing outwards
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
between the replay pairs                     W/2 - 16.72 µm               79.8 µm
core edge to replay pair                     W/4 - 8.36 µm                39.9 µm
merge row to replay row                      H - 28 - 63 µm               29.6 µm
===========================================  ===========================  =========

The edge gap stays at 14 µm or more for any W of at least 179 µm.

The replay pairs sit between the merge pairs, not above them. A macro blocks M1 to M4, so a
wire that crosses a pair has only M6 over it, and the horizontal layers are the busy ones.
With a replay pair above a merge pair, the wires that cross the column at either row meet in
the channel between them, and the first global route of the clock tree database overflowed
by 50,096 over those two columns (runs/global_route.rst). With the pairs apart, a crossing
wire finds M2 and M4 free in the other row. The north and south pins go
on M5 and M7, and the west pins on M4 and M6. The 512 response pins share the north edge
outside the replay pairs and the control pins between them, about 118 µm, or 0.23 µm a pin.
Signals route on M2 to M7.

Band densities
--------------

The densities below take each unit's area from `Flops and cells`_, count every flop as the
scan flop that replaces it (0.3645 µm² instead of 0.2916 µm²), and place the unit where its
data flow puts it, with the request queue in the north band and the probe FIFO in the merge
row. They are estimates and come before timing repair, which adds most in the north band.

===========  ======================  ===========  ===========  ===============
Band         Rows (µm²)              Cells (µm²)  Density      With 10% growth
===========  ======================  ===========  ===========  ===============
north        9,900                   4,940        50%          55%
merge row    3,080                   1,580        51%          56%
south        6,560                   3,960        60%          66%
===========  ======================  ===========  ===========  ===============

The south band is the fullest, because it holds the dispatch buffer with its 512-bit index
copies, the slot table and the output queue of ``vlu_retire``, and the address lanes. The
north band is kept lighter on purpose, because it carries the 512-bit response fan-out and
the replay select, which grow most under timing repair. The trial placement's density map
decides. If it shows the south band above 65%, which the estimate with growth already
exceeds, the merge row moves up by about 5 µm. That gives about 55% north and 53% south and
keeps all gaps above 14 µm.

Power grid
==========

The grid carries each supply from the block's pins on M9 down to the rails of the
standard-cell rows and to the M4 rails of the 12 macros. The macros draw most of the current,
so the merge row sets the pitches of the grid.

==============  ==========  =========  =========  ===============================================
Layer           Direction   Width      Pitch      Use
==============  ==========  =========  =========  ===============================================
M1, M2          along rows  0.018 µm   0.54 µm    rails, joined to the M5 straps by via stacks
M5              vertical    0.12 µm    5.4 µm     core straps, cut around each macro and its halo
M5 over macros  vertical    0.216 µm   1.8 µm     three or four a net over each macro, joined to
                                                  its M4 rails
M6              horizontal  0.288 µm   5.4 µm     straps
M7              vertical    0.544 µm   5.4 µm     mesh, shared with signals
M8              horizontal  1.6 µm     5.4 µm     mesh
M9              vertical    1.6 µm     10.8 µm    mesh and the block's supply pins, 18 a net
==============  ==========  =========  =========  ===============================================

The pitch is that of one net, and the VDD and VSS straps of a layer alternate. The vias
between M6 and M9 are placed at a cut pitch of 0.08 µm (V6, V7) and 0.114 µm (V8), because
the default arrays break the cut spacing rules of the kit.

Load
----

The static drop limit is 2.5% of the supply on each rail. The sign-off analysis runs at the
typical corner, 0.7 V, so the limit is 17.5 mV. It takes the logic current from the sustained
workload run and adds the 1.5 mW of the specification to each macro's own Liberty power, so
each macro draws 5.96 mW (8.5 mA) and the 12 macros draw 72 mW of the block's 102 mW. These
macro figures are estimates. Spread over its outline (8.36 µm by 28 µm), a macro draws
36 µA/µm², against about 2 µA/µm² for the logic.

The analysis feeds each net over all of its M9 pins at the ideal supply. In the processor the
block is one of eight, and the core and chip grids above its M9 pins drop as well, so the
block keeps its own worst drop to 7 mV (1%) and leaves the rest of the limit to the levels
above.

Budget
------

A strap of resistance r per µm that collects a current j per µm and is fed at points a
distance L apart drops j·r·L²/8 at its middle. Over a macro, a strap at a pitch of 5.4 µm
collects j = 36 µA/µm² × 5.4 µm = 0.196 mA/µm. The sheet resistances are those of the
sign-off analysis (0.463 Ω on M5, 0.38 Ω on M6, 0.401 Ω on M7 to M9, 11.8 Ω a cut on V4 and
V5, 8.2 Ω on V6 and V7, 6.3 Ω on V8). The 7 mV of the worst macro are split as follows.

===================  ==========  ======  ========  ===============================================
Part                 Levels      Budget  Estimate  Derivation
===================  ==========  ======  ========  ===============================================
macro pins           M4, V4      1.5 mV  1.4 mV    the analysis takes each M4 rail's 0.47 mA at
                                                   its centre, so the middle pair of macro straps
                                                   stands beside the centre, and half of that
                                                   current crosses one 2-cut via (5.9 Ω)
macro straps         M5, V5      2.5 mV  2.5 mV    three 0.216 µm straps a net carry 0.10 mA/µm
                                                   between M6 straps 5.4 µm apart (0.8 mV), and
                                                   cross M6 15 times with 4 cuts each, 0.20 Ω
                                                   for 8.5 mA (1.7 mV)
core straps          M6, V6      1.5 mV  1.35 mV   M6 at 1.32 Ω/µm fed by M7 every 5.4 µm
                                                   (0.94 mV), one 21-cut V6 array (0.39 Ω) for
                                                   each 1.06 mA (0.41 mV)
mesh                 M7 to V8    1.5 mV  1.35 mV   M7 at 0.737 Ω/µm fed by M8 every 5.4 µm
                                                   (0.53 mV), M8 at 0.25 Ω/µm fed by M9 every
                                                   10.8 µm (0.71 mV), V7 and V8 under 0.1 mV
total                            7 mV    6.6 mV
===================  ==========  ======  ========  ===============================================

The M7 pitch sets the run along M6, which would drop 3.8 mV at 10.8 µm and 15 mV at 21.6 µm,
so M7 follows the 5.4 µm pitch of the straps below it. For the same reason M8 follows it too,
since M7 would drop 8.4 mV between M8 straps 21.6 µm apart. M8 and M9 carry no signals, so
their pitch costs no routing. A cell's path has its rails and via stacks in place of the macro
pins and straps, under the same 4 mV. The estimates are upper bounds, because they take the
macro's density over the whole strap.

Routing resources
-----------------

Signals route on M2 to M7. A track counts as taken where a wire of minimum width on it would
break the 72 nm spacing to a wide strap. Over the whole core, the grid takes these shares of
the track length, as ``scripts/grid_tracks.py`` counts them on the grid that ``flow/pdn.tcl``
builds on the floorplan database of run r24.

=====  ==================  ===============  =======================
Layer  Grid of run r24     This grid        Signal wire in run r24
=====  ==================  ===============  =======================
M2     16.6%               16.6%            146 mm
M3     via stacks only     via stacks only  233 mm
M4     via stacks only     via stacks only  225 mm
M5     9.5%                10.6%            90 mm
M6     16.0%               16.1%            136 mm
M7     6.8%                26.6%            11 mm, 3% of its tracks
=====  ==================  ===============  =======================

M3 and M4 lose only the landing pads of the via stacks under the M5 straps, which did not
change. The grid spends the change on M7, which signals hardly use, and leaves M2 to M6 as
they were, apart from the wider straps over the macros.

The drop of this grid on the routed database of run r24 is given in the run record "Static IR
drop".

Clock structure
===============

``clk`` enters at the middle of the west edge and drives one tree over the whole core. The
port registers stay within 30 ps of the tree's mean arrival, because the port budgets count
from that arrival.

The tree is built in three steps by ``flow/cts.tcl``. The tree builder first balances the
registers and clock gates, with the macros' clock pins taken off the net. It balances the
gated branches only coarsely, so each clock gate is then moved along the tree until the mean
arrival of its registers meets that of the ungated registers. Last, each of the 24 macro
clock pins gets its own buffer beside it, fed from the tree buffer whose arrival puts the pin
at its target. The targets count from the registers' mean arrival at SS:

=============================  ============  ==========================================
Macro clock pins               Target        Reason
=============================  ============  ==========================================
merge ``rclk`` and ``wclk``    40 ps ahead   hold of the macro inputs, earlier read data
replay ``wclk``                40 ps ahead   hold of the macro inputs
replay ``rclk``                40 ps behind  the wakeup loop ends at the read address
=============================  ============  ==========================================

The wakeup loop starts at the fill notice copies, which sit on late leaves of the tree near
the north edge, and ends at the replay macros' read address. With the read clock 40 ps ahead
it missed setup by 117 ps after the tree, before any repair. With the read clock behind the
mean the loop keeps the time that it had at placement, and the replay read data, which goes
to the request queue, gives up 80 ps of its margin instead.

The early clock is what keeps the 1,704 macro inputs out of hold repair. Each input needs 50 ps
of hold (estimate) plus 8 ps of uncertainty, while an SDFH flop gives 27 to 34 ps of
clock-to-output at FF. With a balanced clock each input would lack 24 to 31 ps, and fixing
that with buffers alone would take about 3,400 to 5,100 cells. With the macro clock 40 ps
early each input has 9 to 16 ps to spare, so the offset must not fall below about 31 ps. All
of these figures are estimates. The offset also moves the merge macros' read data 40 ps
earlier, at the cost of 40 ps on the paths into the macros. The late kit update bans hold buffers, so any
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
about 260 ps of wire, and on ``l1_req_valid`` also the AND-OR of the probe credit. This is why
no other port has logic between its pin and its register.

Internal paths
--------------

The macro figures are estimates (typical Liberty: 218 ps clock to read data, 50 ps setup and
50 ps hold on each input). Each budget is one 1.25 ns cycle less 35 ps of uncertainty.

============================================  =============================================  ========
Path                                          Budget                                         Left
============================================  =============================================  ========
wakeup loop, fill register to macro read      1,215 + 40 (late read clock) - 50 (setup)      1,135 ps
address                                       - 70 (clock to output)
replay read, macro to request queue           1,215 - 258 (218 + 40) - 25 (setup)            932 ps
merge write, bank write register to macro     1,215 - 40 - 50 - 70                           1,055 ps
retire read, merge macro to output queue      1,215 - 178 - 25                               1,012 ps
extract, response register to R2              1,215 - 70 - 25                                1,120 ps
============================================  =============================================  ========

Record and macros
-----------------

A group record holds the line, the slot, the width, and for each lane l a valid bit, the word
offset and the destination element. It is ``42 + 6 + 1 + 9 * LANES`` bits, 85 at ``LANES`` = 4
and 121 at ``LANES`` = 8, which fits the 128 bits of two macros and sets 8 as the largest lane
count. Bits above the record are written 0.

=============================  ==============================================================
Record bits                    Field
=============================  ==============================================================
41:0                           line, ``addr[47:6]``
47:42                          slot
48                             1 for 64-bit elements
49 + l                         lane l valid
49 + LANES + 4l, 4 bits        lane l word offset ``addr[5:2]``, whose bits 3:1 are the word
                               of a 64-bit element
49 + 5*LANES + 4l, 4 bits      lane l destination element
=============================  ==============================================================

A probe FIFO entry holds the record without its line and the 7-bit entry number, 50 bits at
``LANES`` = 4, and a request-queue place holds the record, the entry number and a replay bit.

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
slot ring         64     a hit load holds its row about 14 + L cycles, so at one load a cycle
                         and L = 7 a miss can take about 43 more cycles before dispatch stops
replay queue      128    two groups for each of the 64 loads in flight
================  =====  ====================================================================

The credits of the request and output queues count reads in flight, so a drop of
``l1_req_ready`` or ``vrf_wr_ready`` does not lose a read that has already started.

Flops and cells
---------------

The first synthesis (run record "First synthesis and the lane count") maps the full RTL with
the flow's script at three lane counts. It gives 59,484 logic cells (the mapped cells less
buffers and ties) at ``LANES`` = 4, 64,042 at 6 and 67,820 at 8. At ``LANES`` = 4 it has
14,027 flops, 60 clock gates and 9,291 µm² of cells.

The split by unit below comes from the same script and RTL at ``LANES`` = 4 with the hierarchy
kept, which maps about 5% more logic cells (62,300) than the flat run. The areas are as
mapped, before the flops are swapped for scan flops.

================  ====================================================  ======  ======  ========
Unit              Main registers                                        Flops   Cells   Area µm²
================  ====================================================  ======  ======  ========
``vlu_dispatch``  buffer 2 x 631 bits, allocation, counters              1,320   3,500   610
``vlu_agen``      A1 4 x 48-bit offsets and pass base, A2 4 x 50 bits   460     4,100   530
``vlu_coalesce``  pass lines 4 x 42 bits and compares, group record     300     1,300   190
``vlu_probe``     probe FIFO 8 x 50 bits, request queue 3 x 93 bits      700     2,400   390
``vlu_extract``   response register 518 bits, R2 lanes 4 x 64 bits      800     4,500   690
``vlu_xbar``      R3 data 512 bits, write enables, slot, count          540     3,300   530
``vlu_merge``     bank write registers 8 x 73 bits, counts 64 x 5 bits  1,040   4,800   670
``vlu_retire``    output queue 3 x 581 bits, slot table 64 x 23 bits    3,170   11,200  1,760
``vlu_replay``    entry flops 128 x 7, age matrices 2 x 2,016           4,970   24,600  3,650
``vlu_apb``       registers, 6 counters, snapshot copies                760     2,600   420
================  ====================================================  ======  ======  ========

The specification's size is about 50,000 logic cells, and the first synthesis sets
``LANES``, within 4 to 8, to come nearest it. Every count is above it, for three reasons.
Almost every register carries a synchronous reset (about 14,000 gates on the data registers
alone), the status snapshot's 207 held flops being the exception, the slot table holds 1,472 flops that the earlier size estimate did not count, and the
replay queue's age matrices and select need about 5,000 flops and 12,000 cells. The lane
count moves the size by about 2,100 cells a lane, so ``LANES`` = 4 comes nearest and is the
top's default. Sustained hit throughput stays at one group a cycle, and an aligned load of
64-bit elements becomes two groups of four. With ``LANES`` = 4 a gather forms four element
addresses a cycle, half the rate of eight lanes. The clock tree, timing repair and any hold
repair come on top and are counted in the run table.

Late kit update
===============

After the frozen design closes, a late kit release bans every four-input AOI and OAI cell and
every hold buffer, and raises wire capacitance by 12% on M1 to M3 and 6% on M4 and M5. It is
applied as an ECO on the frozen database, which keeps the outline, macros and pins. The
capacitance lands on the response fan-out and the replay read path, and the cell ban deepens
the replay select, so the frozen design closes these paths with margin. The ECO has its own
sign-off configuration with the same limits.

Kit update
----------

The updated kit is made from the installed one at build time by ``scripts/kit_update.py``
(``make kit-update``, into ``build/kit_update``) and compared with the installed kit by
``scripts/check_kit_update.py``. No file of it is committed. The folder holds:

========================  ===================================================================
File                      Contents
========================  ===================================================================
``banned_cells.txt``      the banned cells, one a line
``banned_cells.tcl``      the same cells as the Tcl list ``kit_banned_cells``
``layer_rc.csv``          the flow's layer RC with the new capacitance, in the format of
                          ``flow/settings/layer_rc.csv`` (``LAYER_RC_FILE`` reads it)
``layer_rc.tcl``          the same values as ``set_layer_rc`` and ``set_wire_rc`` commands
``layer_mix.csv``         the frozen design's routed wire by layer, which scales the wire rows
``rcx_patterns.rules``    the extraction rules with the new capacitance
========================  ===================================================================

Cell ban
~~~~~~~~

The release bans four-input AND-OR-invert and OR-AND-invert cells. Where the wording leaves
doubt, the stricter reading is taken, so every inverting AND-OR cell with four or more inputs
is banned. The wider cells (AOI221 to AOI333 and their OAI twins) hold the same four-input
structure with more inputs on it. The compound cells A2O1A1I (``!(((A1 & A2) | B) & C)``)
and O2A1O1I (``!(((A1 | A2) & B) | C)``) have four inputs and are banned too, as is the
five-input A2O1A1O1I. The three-input AOI21, OAI21 and MAJI stay, and so do the
non-inverting AO and OA cells. Every hold buffer (HB1 to HB4) is banned.

A cell's input count is the sum of the digits of its name, and its Liberty pin count must
agree. Every drive strength of every flavour (R, L, SL and SRAM) is listed, 42 cells a flavour
and 168 in all. The check finds the same set a second way, from the Liberty functions: an
output that is a sum of more than one product of inverted inputs, with a product of two or
more and four or more inputs in all.

The flow's own bar (``*xp*``, ``*x1p*`` and the whole R flavour) already covers 156 of the
168, among them every hold buffer and both four-input compound cells, which the kit has only
in ``xp`` drive strengths. The ban adds AOI22x1, AOI211x1, AOI221x1 and OAI22x1 in L and SL.
The frozen design's final netlist holds these banned instances:

=========================  =========
Cell                       Instances
=========================  =========
``OAI22x1_ASAP7_75t_L``    4,270
``AOI211x1_ASAP7_75t_L``   58
``AOI22x1_ASAP7_75t_L``    24
``OAI22x1_ASAP7_75t_SL``   4
``AOI221x1_ASAP7_75t_L``   4
=========================  =========

Their names are flat, so each is given the unit of the first register or macro that it
drives. That puts 1,751 in the replay queue, 1,418 in retire, 776 in the merge buffer, 356 on
registers of the top level and 59 elsewhere. The synthesized netlist has the same 4,360, all
but four of the OAI22 cells in L.

Extraction rules
~~~~~~~~~~~~~~~~

The rules give each metal its capacitance per unit length against spacing, in tables of
``OVER`` (a lower metal or the substrate), ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER``, and its
resistance in ``RESOVER`` tables. In a row the second value is the coupling to a neighbour on
the same metal, the third is the capacitance to the metals above and below, which the
extractor books as ground, and the fourth is resistance. In the ``DIAGUNDER`` table of a
metal the third value is the coupling to a wire that lies diagonally above it on a higher
metal, which the extractor books as coupling between the two nets.

The update multiplies the second and third value of every ``OVER``, ``UNDER``, ``OVERUNDER``
and ``DIAGUNDER`` row of metals 1 to 3 by 1.12, and of metals 4 and 5 by 1.06. It leaves the
spacings, the resistance, the ``RESOVER`` tables and metals 6 to 10 as they are. A wire's
capacitance is the sum of its own tables and of the diagonal couplings to it, so a wire on M1
to M3 sees exactly 12% more. A diagonal coupling is stored under the lower of its two metals,
whose factor is never below the upper one's, so every wire sees at least its own factor. A
wire on M4 to M6 sees a little more than its own factor where it couples diagonally to a lower
metal, which is the pessimistic side. Extracted with both sets of rules, the frozen design's
routed nets gain 7.4% in total wire capacitance (8.4% to ground and 6.8% in coupling), and
the median net gains 12.0%.

Layer RC
~~~~~~~~

The flow's layer RC gets the same factors on the capacitance of M1 to M5. Resistance and the
other layers stay. The ``signal`` and ``clock`` rows stand for a wire whose layers are not
known yet, as the average of the layers weighted by the routed wire on each. Each row is
therefore scaled by the mix of the frozen design's routed wire of that kind. Its factor is the
sum over the layers of L x C x f divided by the sum of L x C, where L is the routed length on
the layer (of clock nets for the clock row, of all other nets for the signal row), C is the
layer's capacitance in the table and f is its factor. With the table as calibrated on run
r20, the routed DEF of the frozen design gives:

==========  ============  ===========  ======
Layer       Signal share  Clock share  Factor
==========  ============  ===========  ======
M2          0.156         0.261        1.12
M3          0.248         0.265        1.12
M4          0.297         0.245        1.06
M5          0.102         0.174        1.06
M6          0.183         0.050        1.00
M7          0.014         0.005        1.00
Row factor  1.0725        1.0882
==========  ============  ===========  ======

The shares are of capacitance, and M1 carries only vias. From the clock tree stage on, the
flow takes the clock wire RC from M5 (``set_wire_rc -clock -layer M5``), which then carries
M5's factor of 1.06, so the clock row counts only before the tree.

The check passes only where exactly these entries changed, each by its factor within the
rounding of the printed values (a relative 1e-5), and every other line is unchanged. It
measures the wire mix from the DEF itself. ``tests/kit_update/run_test.sh`` shows it failing
on an unscaled layer, a wrongly scaled coupling entry, a scaled M6 entry, a banned cell left
out, an unparsed row and a missing file.

Known weaknesses
================

These are properties of the RTL as built.

* All eight crossbar banks load their registers on every group, which costs power. The lane
  match is too deep to meet the setup of a per-bank clock gate ahead of its early clock.
