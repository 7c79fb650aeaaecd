====================
Bukoba-VLU interface
====================

Bukoba-VLU is the non-blocking vector load unit of one performance core. You hand it one
decoded vector load per cycle at the dispatch port. It forms the element addresses, groups
the elements of each cycle by 64-byte line, probes the L1 data cache, and writes each
completed load, in dispatch order, to the vector register file. Missed groups wait inside the
unit for their fill notice and are probed again, so a miss does not hold up the requests of
later loads. A small
APB register file on its own clock holds the enables, the watermarks, the status and the
event counters.

This document describes what you see at the ports and registers. The internal structure is
described in :doc:`specification`.

Conventions
===========

Cycle numbers count rising edges of ``clk``. A signal that is at a port in cycle 0 is
captured by the edge at the end of cycle 0. A transfer on a valid/ready port takes place in
every cycle in which both valid and ready are high at that edge.

``LANES`` is the number of address lanes, a parameter of the top level ``vlu``. It defaults to
4, the count chosen at the first synthesis, and the build may set any value from 4 to 8. The
rules below hold for any value, and your testbench must take the value from the design.

Clocks and modes
================

================  =======================  =====================  ===============================
Clock             Functional period        Scan shift period      Notes
================  =======================  =====================  ===============================
``clk``           1.25 ns (800 MHz)        10 ns                  all units except the registers
``pclk``          10 ns (100 MHz)          10 ns                  asynchronous to ``clk``
================  =======================  =====================  ===============================

There are two modes. In functional mode ``scan_en`` is low. In scan shift mode ``scan_en`` is
high, both clocks run at 100 MHz, and the scan chains shift from ``scan_in`` to ``scan_out``.
Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``pclk``. Both clocks must run while a
reset is applied.

Ports
=====

Every port is registered at its edge of the block, except ``l1_req_valid`` (see `Request
handshake`_). The budget of an input is the latest time after the clock edge at which the
value reaches the pin. The budget of an output is the time that the receiver needs after the
pin, so the block drives the pin within the clock period less the budget. Budgets count from
the mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_R`` driving each input
and a 4 fF load on each output. The earliest arrival and the required hold time outside the
block are both zero. In scan shift mode each port has a budget of 4 ns.

=======================  =====  ====  ======  ======  ===================
Port                     Width  Dir   Edge    Clock   Functional budget
=======================  =====  ====  ======  ======  ===================
``dsp_valid``            1      in    south   clk     560 ps
``dsp_ready``            1      out   south   clk     560 ps
``dsp_base``             48     in    south   clk     560 ps
``dsp_stride``           48     in    south   clk     560 ps
``dsp_ew64``             1      in    south   clk     560 ps
``dsp_gather``           1      in    south   clk     560 ps
``dsp_mask``             16     in    south   clk     560 ps
``dsp_vd``               5      in    south   clk     560 ps
``dsp_index``            512    in    south   clk     560 ps
``vrf_wr_valid``         1      out   south   clk     625 ps
``vrf_wr_ready``         1      in    south   clk     625 ps
``vrf_wr_vd``            5      out   south   clk     625 ps
``vrf_wr_data``          512    out   south   clk     625 ps
``vrf_wr_be``            64     out   south   clk     625 ps
``l1_req_valid``         1      out   north   clk     810 ps
``l1_req_ready``         1      in    north   clk     810 ps
``l1_req_line``          42     out   north   clk     810 ps
``l1_rsp_valid``         1      in    north   clk     810 ps
``l1_rsp_hit``           1      in    north   clk     810 ps
``l1_rsp_mshr``          4      in    north   clk     810 ps
``l1_rsp_data``          512    in    north   clk     810 ps
``l1_fill_valid``        1      in    north   clk     690 ps
``l1_fill_mshr``         4      in    north   clk     690 ps
``pclk``                 1      in    west    pclk    clock
``preset_n``             1      in    west    pclk    asynchronous
``apb_psel``             1      in    west    pclk    4 ns
``apb_penable``          1      in    west    pclk    4 ns
``apb_pwrite``           1      in    west    pclk    4 ns
``apb_paddr``            12     in    west    pclk    4 ns
``apb_pwdata``           32     in    west    pclk    4 ns
``apb_prdata``           32     out   west    pclk    4 ns
``apb_pready``           1      out   west    pclk    4 ns
``apb_pslverr``          1      out   west    pclk    4 ns
``clk``                  1      in    west    clk     clock
``rst_n``                1      in    west    clk     asynchronous
``scan_en``              1      in    west    clk     40% of period
``scan_in``              17     in    west    both    40% of period
``scan_out``             17     out   west    both    40% of period
=======================  =====  ====  ======  ======  ===================

``rst_n`` and ``preset_n`` are active low and pass through a two-stage synchronizer inside the
block, so they need no timing relation to their clocks. ``scan_in[16]`` and ``scan_out[16]``
belong to ``pclk``, the other scan bits to ``clk``. In the RTL ``scan_out`` is tied low and
the chains are stitched during implementation.

Dispatch port
=============

The dispatch port is a valid/ready port on which one load is transferred per cycle.
``dsp_ready`` comes from a flop. The load is described by the following fields, which are
sampled only in the cycle of the transfer.

===============  =====================================================================
Field            Meaning
===============  =====================================================================
``dsp_base``     base byte address
``dsp_stride``   byte stride, a two's-complement number (ignored for a gather)
``dsp_ew64``     element width, 0 for 16 elements of 32 bits, 1 for 8 elements of 64 bits
``dsp_gather``   1 for a gather, 0 for a strided load
``dsp_mask``     element enables, bit e for element e (bits 15:8 are ignored when
                 ``dsp_ew64`` is 1)
``dsp_vd``       destination register, returned on ``vrf_wr_vd``
``dsp_index``    index vector of a gather (ignored for a strided load)
===============  =====================================================================

Element addresses
-----------------

Element e has a 48-bit byte address, computed modulo 2^48.

* Strided load: ``dsp_base + e * dsp_stride``.
* Gather with 32-bit elements: ``dsp_base + dsp_index[32e+31:32e]``, the index zero-extended.
* Gather with 64-bit elements: ``dsp_base + dsp_index[64e+47:64e]``. Bits 63:48 of each index
  are ignored.

The line address of an element is ``addr[47:6]``. Its word in the line is ``addr[5:2]`` for a
32-bit element and ``addr[5:3]`` for a 64-bit element. The core aligns each element
naturally, and the unit ignores the address bits below the word. A disabled element is not
probed or written.

Acceptance
----------

``dsp_ready`` is held low by any of these conditions, as the core sees them:

* the core domain is in reset, or no configuration transfer has landed since it left reset
* ``CTRL.DSP_EN`` is 0
* the loads in flight have reached ``WMARK.LOADS``
* the two-entry dispatch buffer is full

Because ``dsp_ready`` comes from a flop, it is computed a cycle ahead, and it counts a
transfer in every cycle in which it is high, whether or not ``dsp_valid`` is. When the buffer
or the loads in flight are one short of their limit and no load is offered, ``dsp_ready`` can
therefore alternate between high and low. A load is in flight from its dispatch transfer
through the cycle after its retire transfer, and at most ``WMARK.LOADS`` loads (64 at most)
are in flight.

Cache request port
==================

Coalescing
----------

The unit walks each load in passes of ``LANES`` elements. Pass p holds elements
``LANES*p`` to ``LANES*p + LANES - 1`` (the last pass stops at the last element). In each
cycle the unit takes the lowest-numbered enabled element of the current pass that has not
been sent, called the leader, and forms one group of all the enabled, unsent elements of the
same pass whose line matches the leader's line. One group is one request. Elements of
different passes are not put into one group, and a pass with no enabled element makes no
request. New requests leave in this order, pass by pass within a load and load by load in
dispatch order.

For example, with ``LANES`` = 4, a 32-bit load with base 0x1000, stride 16 and every element
enabled makes four requests, for lines 0x40 (elements 0 to 3), 0x41 (4 to 7), 0x42 (8 to 11)
and 0x43 (12 to 15). An aligned unit-stride load makes two requests for the same line with
64-bit elements and four with 32-bit elements (one and two with ``LANES`` = 8).

Request handshake
-----------------

``l1_req_line`` is driven from flops. ``l1_req_valid`` is the one output that is not. It is
the head-valid flop of the request queue ANDed with a probe credit formed from flops only, so
no input port is in its path. Once ``l1_req_valid`` is high, it and the line hold until the
cache accepts the request with ``l1_req_ready``. Requests can be accepted in consecutive
cycles. A request that replays a parked group goes ahead of any new request that has not yet
entered the request queue. A new request that enters the request queue in the cycle in which a
replay is selected goes ahead of that replay. To keep that order without waiting for the wakeup
compare, a new request does not take the last free place of the queue in a cycle in which a
woken group is waiting or a fill notice, registered in the cycle before, is being compared,
even if that notice wakes nothing. The request queue holds three requests, so while
``l1_req_ready`` is low at most three requests wait in it, in the order in which they will be
sent.

A request is outstanding from the cycle in which it is accepted through the cycle in which
its response arrives. The probe credit holds ``l1_req_valid`` low while 8 earlier requests are
outstanding, so the unit has at most 8. With this limit it sustains one request a cycle for
any cache latency up to 7 cycles, where a cache latency of L means that the response to a
request accepted in cycle t arrives in cycle t + L. The credit frees the place of a response
that arrived in the previous cycle at once. A valid taken straight from a flop would free it a
cycle later and sustain one request a cycle only up to L = 6.

Cache response and fill notice
==============================

Responses
---------

The cache answers every accepted request exactly once, in request order, 1 or more cycles
after acceptance. There is no backpressure, and ``l1_rsp_valid`` is high for one cycle per
response. A hit (``l1_rsp_hit`` = 1) carries the whole line on ``l1_rsp_data``. Byte b of the
line is bits 8b+7:8b, the 32-bit word w is bits 32w+31:32w, and the 64-bit word w is bits
64w+63:64w. A miss (``l1_rsp_hit`` = 0) carries the MSHR ID on ``l1_rsp_mshr``, and its data
are ignored.

On a hit the group's elements are written into their load's merge-buffer row. On a miss the
group parks in the replay queue with the MSHR ID.

Fill notices and replay
-----------------------

A fill notice (``l1_fill_valid`` with ``l1_fill_mshr``) wakes every parked group with that
MSHR ID. It also wakes a group whose miss response naming that ID arrives in the same cycle.
Woken groups are probed again with their original line address, ahead of new requests. When
a replayed group hits, its elements are written. When it misses again, it parks again with
the new MSHR ID and waits for that ID's fill notice. A group that is waiting for the response
to its replay is not parked, and a fill notice does not affect it.

Replay order
------------

Each group holds an entry of the replay queue, which has two banks of 64 entries, from its
first request until it hits. A new request takes its entry as it enters the request queue.
The entry is the lowest-numbered free entry of the bank with more free entries, bank 0 on a
tie, counted over the entries that were free at the start of the previous cycle less the one
taken in it. An entry freed by a hit response in cycle t can therefore be taken by a new request
that enters the request queue in cycle t + 3 or later.

Within a bank, woken groups replay oldest first, where age is the order in which the groups'
first requests were sent, and a group that misses again keeps its age. The banks take turns.
Each time a replay is chosen the turn passes to the bank that was not chosen, a bank with no
woken group is skipped, and after a core reset bank 0 holds the turn. A group woken by the compare of its
fill notice can be chosen in the cycle after the notice, and one woken by the park bypass a
cycle later, as the latency table shows.

Obligations of the cache
------------------------

The unit relies on these rules of the L1, which your cache model must keep and should assert.

* Every accepted request is answered exactly once, in request order, with no backpressure.
* The fill notice for MSHR m arrives no earlier than the cycle of the first miss response
  naming m.
* No miss response naming m arrives after m's fill notice. A lookup that races its fill is
  answered as a hit.
* m is not reused before its fill notice. Until then, m may be named in miss responses for
  any number of groups, on one line or on several. The unit wakes every group parked on m
  with the one notice and does not compare lines.
* Every MSHR ID named in a miss response receives its fill notice in finite time.
* The L1 is reset by ``rst_n`` with the unit, obeys the same 3-cycle minimum, and sends no
  response or fill notice for a request accepted before a core reset.

Register-file write port
========================

Loads retire in dispatch order, one load per transfer. ``vrf_wr_valid`` comes from a flop,
and valid, ``vrf_wr_vd``, ``vrf_wr_data`` and ``vrf_wr_be`` hold until ``vrf_wr_ready``
accepts the transfer. ``vrf_wr_vd`` is the load's ``dsp_vd``.

==============  ==========================  ========================
Element width   Element e on vrf_wr_data    Its byte enables
==============  ==========================  ========================
32 bits         bits 32e+31:32e             ``vrf_wr_be[4e+3:4e]``
64 bits         bits 64e+63:64e             ``vrf_wr_be[8e+7:8e]``
==============  ==========================  ========================

The byte enables of each enabled element are set and all others are clear. A byte whose
enable is clear is zero, so no data of an earlier load can appear. A load with no enabled
element makes no request and retires with ``vrf_wr_be`` and ``vrf_wr_data`` all zero.

Latency and throughput
======================

On unit-stride loads that hit, the unit sustains one group a cycle. With ``LANES`` = 4 that is
one aligned load of 64-bit elements every two cycles. The latency figures below are measured
from cycle 0, the cycle in which the event is at the port.

============================================  ==============================  ===============================================
Event in cycle 0                              Result                          Condition
============================================  ==============================  ===============================================
cache response (hit)                          merge-buffer row written at     always
                                              the end of cycle 4
fill notice waking a parked group             replayed request on             the woken group is the only ready group, the
                                              ``l1_req_valid`` in cycle 3     request queue is empty, ``l1_req_ready`` is high
fill notice with its miss response in the     replayed request on             as above
same cycle                                    ``l1_req_valid`` in cycle 4
last response of a load, a hit                ``vrf_wr_valid`` high no later  every earlier load has retired, the output queue
                                              than cycle 10                   is empty, ``vrf_wr_ready`` is high
============================================  ==============================  ===============================================

The specification's limit for both the fill-to-request and the response-to-write latency is
5 cycles. The delay from dispatch to the first request is not part of the interface.

APB registers
=============

Access timing
-------------

The APB port follows APB3 without ``pprot`` or ``pstrb``. Every access has a setup phase
(``apb_psel`` = 1, ``apb_penable`` = 0) and an access phase of exactly two ``pclk`` cycles,
which is one wait state. No access waits on ``clk``.

===============  ===========  ==============  ==============  ====================================
Cycle            apb_psel     apb_penable     apb_pready      Notes
===============  ===========  ==============  ==============  ====================================
setup            1            0               0
access, first    1            1               0
access, second   1            1               1               ``apb_prdata`` and ``apb_pslverr``
                                                              are valid, a write has taken effect
                                                              by the end of the cycle
===============  ===========  ==============  ==============  ====================================

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops. ``apb_prdata`` and
``apb_pslverr`` carry meaning only while ``apb_pready`` is high. A new setup phase can follow
the second access cycle at once. ``apb_paddr[1:0]`` are ignored.

Register map
------------

=======  ===========  ======  ===========  ===================================================
Offset   Name         Access  Reset value  Contents
=======  ===========  ======  ===========  ===================================================
0x000    ``CTRL``     RW      0x0000_0003  [0] ``DSP_EN``, [1] ``CNT_EN``
0x004    ``WMARK``    RW      0x0080_0040  [6:0] ``LOADS`` (1 to 64), [23:16] ``REPLAY`` (1 to 128)
0x008    ``STATUS``   RO/W1C  0x0000_0000  [6:0] loads in flight, [15:8] replay entries in use,
                                           [16] ``ERR_ORPHAN`` (write 1 to clear)
0x010    ``LOADS``    RO      0            loads accepted at dispatch
0x014    ``PROBES``   RO      0            requests accepted by the cache, new and replayed
0x018    ``HITS``     RO      0            hit responses matched to a request
0x01C    ``MISSES``   RO      0            miss responses matched to a request
0x020    ``REPLAYS``  RO      0            replayed requests accepted by the cache
0x024    ``FILLS``    RO      0            fill notices received
=======  ===========  ======  ===========  ===================================================

Bits not listed read 0, and writes to them are ignored. The following accesses set
``apb_pslverr`` and change nothing:

* any access to an offset not in the map, which also reads 0
* a write to ``WMARK`` with ``LOADS`` outside 1 to 64 or ``REPLAY`` outside 1 to 128, which
  leaves both fields unchanged
* a write to a counter

A write to ``STATUS`` clears ``ERR_ORPHAN`` when bit 16 is 1, ignores the other bits, and
sets no error. Read-back of ``CTRL`` and ``WMARK`` shows a write from the next access on.

``DSP_EN`` = 0 stops dispatch only. Loads in flight, requests, replays and retirement go on.
``CNT_EN`` = 0 holds all counters. The counters count while ``CNT_EN`` is 1 as seen by the
core, wrap at 2^32, and are cleared by a core reset. A response with no outstanding request is
not counted in ``HITS`` or ``MISSES``. ``FILLS`` counts each fill notice received outside reset,
including one that wakes no group. After a core reset the counters count nothing until the
first configuration transfer has landed.

Clock-domain crossings
----------------------

``CTRL`` and ``WMARK`` reach the core through a free-running handshake that carries both
registers together. A write takes effect at the core ports no later than 10 ``pclk`` cycles
after the end of its access phase. The core always sees a complete pair of values that the
registers held at one time, and it may skip intermediate values of a quick series of writes.

``STATUS`` and the counters reach ``pclk`` as snapshots. Every field of one snapshot comes
from the same ``clk`` cycle, and a read returns a snapshot no older than 10 ``pclk`` cycles.
A core reset does not change the snapshot that a read returns (see `Core reset alone`_).
The 10 ``pclk`` cycles of these rules run to the end of the read's access phase. A snapshot
taken at the end of ``clk`` cycle c counts the events at the ports up to cycle c - 3 and the
replay entries taken up to cycle c - 2.

``ERR_ORPHAN`` is held on ``pclk`` and set by the first snapshot that follows an orphan
response, so it reads 1 no later than 10 ``pclk`` cycles after that response. A write of 1
to bit 16 clears it by the end of the write's access phase, and the next access sees the
result. What each orphan response leaves in ``ERR_ORPHAN`` after the clear depends on the
cycle in which the response is at the port, counted from that end.

===============================================  ============================================
Orphan response at the port                      ``ERR_ORPHAN`` after the clear
===============================================  ============================================
more than 10 ``pclk`` cycles before that end     0, from the next access on
in the 10 ``pclk`` cycles before that end        0 or 1, the order of set and clear is free
after that end, however soon                     1, no later than 10 ``pclk`` cycles after
                                                 the response
===============================================  ============================================

Resets
======

Each clock domain has its own reset pin, ``rst_n`` for ``clk`` and ``preset_n`` for ``pclk``.
Each must be held low for at least 3 cycles of its own clock, with the clock running. A pin is
sampled by a two-stage synchronizer, so counting rising edges of the domain's clock from the
pin's change:

* the domain's registers are reset at every edge from the third after the pin falls to the
  second after it rises, at least 3 edges in all
* from the cycle that begins at the third edge after the pin falls, the domain's ready and
  valid outputs are low, and it takes no transfer until it has left reset
* the first cycle after the reset is the one that begins at the second edge after the pin
  rises, and inputs in that cycle are taken as usual

A dispatch or request transfer completed at or before the third edge after the pin falls has
taken place at the pin, and its load or request is then dropped by the reset. A retire
transfer completed by then has retired its load.

Core reset alone
----------------

While the core domain is in reset, ``dsp_ready``, ``l1_req_valid`` and ``vrf_wr_valid`` are
low, ``l1_req_line``, ``vrf_wr_vd``, ``vrf_wr_data`` and ``vrf_wr_be`` are 0, and responses and
fill notices are ignored. The reset drops each load that has been
accepted and not yet retired, together with the replay queue, the outstanding requests, the
request and output queues, the counters and the core's copy of the configuration. A dropped
load never retires. ``ERR_ORPHAN`` and the APB registers keep their values, and APB accesses
continue during a core reset with their usual timing.

Responses and fill notices are taken again from the first cycle after the reset. No request
is outstanding then, so a response at that time is dropped as one with no outstanding
request.

The reset does not clear the status snapshot. Until the first snapshot after the reset lands,
no later than 10 ``pclk`` cycles after the end of the reset, reads of ``STATUS`` and the
counters return the last snapshot taken before the reset, with every field from one ``clk``
cycle. The new snapshot shows the cleared counters.

After the core reset, ``dsp_ready`` and ``l1_req_valid`` stay low until the first
configuration transfer from the APB domain has landed, which takes no more than 10 ``pclk``
cycles from the end of the reset while ``preset_n`` is high. The transfer carries the
registers as APB shows them, so a core reset does not revert the configuration to its
defaults. A load that you present in the first cycle after the reset waits for it.

APB reset alone
---------------

While the APB domain is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
low. ``CTRL`` and ``WMARK`` return to their reset values and ``ERR_ORPHAN`` is cleared. The
handshake sends the reset values to the core within 10 ``pclk`` cycles of the end of the reset,
and until then the core keeps the configuration it had. Loads in flight continue, and the
counters keep counting because they live in the core domain. For the first 10 ``pclk`` cycles
after the reset, a read of ``STATUS`` or a counter can return 0 instead of a snapshot.

An access may begin its setup phase in the first cycle after the reset, and it completes with
the usual single wait state. An access that is under way when the domain enters reset is not
answered. A write cut off after its setup phase may still take effect and reach the core before
the domain enters reset. Reset the APB requester with ``preset_n`` as well, so that it starts
again with a new setup phase.

Power-on
--------

At power-on both pins are held low together. The status snapshot has no reset value, so until
the first snapshot lands, no later than 10 ``pclk`` cycles after the end of the later of the
two resets, a read of ``STATUS`` bits 15:0 or a counter returns an undefined value.
``ERR_ORPHAN`` reads 0 after power-on.

Orphan responses near a reset
-----------------------------

An orphan response is a response with no outstanding request. Whether it sets ``ERR_ORPHAN``
depends on when it is at the port relative to the resets. The first edge of a reset is the
third rising edge of the domain's clock after its pin falls.

========================================================  ==========================================
Orphan response at the port                               ``ERR_ORPHAN``
========================================================  ==========================================
more than 10 ``pclk`` cycles before ``rst_n`` falls       1, and the core reset keeps it
later, up to the first edge of the core reset             0 or 1, the outcome is free
while the core domain is in reset                         unchanged, because the response is ignored
in the first cycle after the core reset, or later         1, no later than 10 ``pclk`` cycles after
                                                          the response
more than 10 ``pclk`` cycles before ``preset_n`` falls    0 after the APB reset, which clears it
later, up to the first edge of the APB reset              0 or 1, the outcome is free
while the APB domain is in reset, or later                1, no later than 10 ``pclk`` cycles after
                                                          the later of the response and the end of
                                                          the reset
========================================================  ==========================================

When requests meet
==================

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
two groups on one line                         Each is its own request and response. Both may park on the same
                                               MSHR ID, and one fill notice wakes both. They are not merged.
fill notice in the same cycle as its miss      The group is woken as it parks. Its replay is at the port in
response                                       cycle 4 under the conditions of the latency table.
replay read and new request reaching the       The replay enters the request queue first, and the new request
request queue in one cycle                     waits a cycle. Nothing is lost.
read and write of one macro row at one edge    Never happens. Retire reads a merge-buffer row only after its
                                               last write has landed, and a replay record is written when its
                                               group is sent, long before it can be read.
APB write while a configuration transfer is    The register changes at once and is sent with the next transfer.
in flight
APB reset during an access or a transfer       The access is not answered (see `APB reset alone`_). The core
                                               keeps the configuration it has when the domain enters reset
                                               until the reset values arrive.
core reset during a dispatch, request or       As in `Resets`_. A retire transfer that has taken place has
retire transfer                                retired its load, and the other loads are dropped.
core reset during a configuration transfer     The transfer is repeated after the reset, as in `Core reset
                                               alone`_.
core reset during a status snapshot            APB reads complete as usual. Until the first snapshot after the
                                               reset lands, they return the last snapshot from before the reset.
response with no outstanding request           Dropped. It sets ``ERR_ORPHAN`` and is not counted as a hit or
                                               a miss.
orphan response near a write that clears       As in `Clock-domain crossings`_. A clear never erases an
``ERR_ORPHAN``                                 orphan response that arrives after the write's access phase.
orphan response near a reset                   As in `Orphan responses near a reset`_.
fill notice that matches no parked group       Ignored, and counted in ``FILLS``.
``WMARK.LOADS`` written below the loads in     Nothing is dropped. Dispatch waits until the loads in flight
flight                                         fall below the new value.
``WMARK.REPLAY`` written below the entries in  Nothing is dropped. Replays continue, and new requests wait
use                                            until fewer entries than the new value are in use.
=============================================  ==============================================================

An entry of the replay queue is in use from the cycle in which its group's first request
enters the request queue until that group hits. A new request enters the request queue only
while the entries in use are fewer than ``WMARK.REPLAY``, so no more than ``WMARK.REPLAY``
entries are ever in use.
