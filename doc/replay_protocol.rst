Replay protocol
===============

A group that misses in the L1 data cache waits in the replay queue until a fill
notice names its MSHR, and then probes the cache again. Every group holds one
replay-queue entry from its new probe until its hit. The record is written into
the bank macros once, as the new probe is sent, and from then on only the
entry's flops change. These rules were fixed by model checking in Murphi.

Entry states
------------

Each entry has a valid flop, an in-flight flop, a ready flop and a 4-bit MSHR
ID. Valid means that the group has missed and is parked. In-flight means that
the group's probe, new or replayed, is in the request queue, at the cache or in
the response register (R1).

.. table:: Entry states

   ========  =====  =========  =====  ===============================================
   state     valid  in-flight  ready  the entry holds
   ========  =====  =========  =====  ===============================================
   free      0      0          x      no group, and the entry can be reserved
   probing   0      1          x      a group whose probe is outstanding
   parked    1      0          0      a group waiting for the fill notice of its MSHR
   ready     1      0          1      a woken group waiting for the select
   ========  =====  =========  =====  ===============================================

Every transition takes effect at the end of the cycle in which its event is
seen.

.. table:: Entry transitions

   ==========================================  =========  =======  ==========================================
   event                                       from       to       also
   ==========================================  =========  =======  ==========================================
   new probe sent (P1)                         free       probing  record and age written, reservation used
   hit in R1                                   probing    free     age cleared
   miss naming m in R1                         probing    parked   MSHR ID set to m, no macro write
   miss naming m in R1, fill register holds m  probing    ready    MSHR ID set to m (park bypass)
   fill register holds m, entry parked on m    parked     ready    wakeup loop
   selected by the wakeup loop                 ready      probing  read address registered, turn passes on
   ==========================================  =========  =======  ==========================================

The select clears valid, so the MSHR ID that a replayed entry still holds never
matches a later fill notice, even after the cache has reused that MSHR. A
second miss parks the entry again with the new MSHR ID. The entry keeps the age
that it received at its new probe, and its record is not rewritten.

Timing
------

The fill notice is registered at the north edge. In the next cycle the wakeup
loop compares it with the MSHR ID of every parked entry of both banks, sets the
ready bits, and selects on the updated bits. A miss response reaches R1 one
cycle after the port, so a miss at the port in the same cycle as its fill
notice is not yet parked when the wakeup loop runs. R1 compares the response's
MSHR ID with the fill register instead and writes the entry ready (the park
bypass).

.. table:: Cycles from the fill notice at the port (cycle 0)

   =====  ==============================================  ==============================================
   cycle  miss response in cycle -1 or earlier            miss response in cycle 0
   =====  ==============================================  ==============================================
   0      fill notice at the port                         fill notice and miss response at the ports
   1      compare, ready update, select, read address     R1 meets the fill register, entry written
          registered                                      ready
   2      macro read into the request queue               select, read address registered
   3      replayed probe at the port                      macro read into the request queue
   4                                                      replayed probe at the port
   =====  ==============================================  ==============================================

A woken group is delayed by one cycle for each other group that the wakeup
loop selects ahead of it, and for each cycle in which the request queue's head
cannot leave (``l1_req_ready`` low, or the probe FIFO full). Leaving out those
cycles, the replayed probe is at the port at most 5 cycles after the fill
notice, which meets the specification's limit with no margin. The fifth cycle
comes from a port hold that is followed by a short replay credit while the
queue drains (scenario T8). The limit cannot hold for every woken group
without the exclusion, because one fill notice can wake many groups and the
queue replays one group a cycle.

Flow control
------------

The banks take turns among those with a ready entry. The turn passes to the
other bank after each select, and a bank with no ready entry is skipped.
Within a bank the age matrix picks the oldest ready entry. A new probe's entry
becomes younger than every entry of its bank that holds a group.

The request queue has three entries. Its single write port takes either the
replay read or a new probe. The conditions are evaluated on the occupancy at
the start of the cycle, without counting the entry that leaves at its end.

.. table:: Request queue credit

   ===========  =======================================================================
   request      allowed when
   ===========  =======================================================================
   replay       occupancy plus the read in flight is less than 3
   new probe    no replay read lands in this cycle, an entry is reserved, and occupancy
                plus a replay selected in this cycle is less than 3
   ===========  =======================================================================

A replay and a new probe can therefore be started in the same cycle when the
queue has room for both. When it has room for one, the replay goes first.

The probe FIFO holds the extract metadata and entry number of every request
that the cache has accepted. An entry is pushed when ``l1_req_valid`` and
``l1_req_ready`` are both high and popped in R1. ``l1_req_valid`` is low while
the FIFO holds 8 requests, so no more than 8 probes are outstanding.

The reservation is a register. At the end of each cycle it names the lowest
free entry of the bank with more free entries, bank 0 on a tie, counting the
entries free at the start of the cycle less the one taken by a new probe in
that cycle. An entry freed by a hit in cycle k can be reserved at the end of
cycle k+1 and used by a new probe in cycle k+2. With no free entry the
reservation is invalid and new probes wait, so a miss always has its own entry
to park in. After a core reset every entry is free, the turn is bank 0, and the
reservation names the first entry of bank 0.

Cache obligations
-----------------

The unit relies on these rules, which the testbench's cache model must assert:

1. Every accepted request is answered exactly once, in request order, at least
   one cycle after it was accepted. Responses cannot be held off.
2. A fill notice for MSHR m comes no earlier than the cycle of the first miss
   response naming m.
3. No miss response names m after the cycle of m's fill notice. A miss in the
   same cycle is allowed and is caught by the park bypass. A lookup that races
   the fill is answered as a hit.
4. m is not reused before its fill notice.

The models also let the cache answer a lookup of a line with MSHR m pending
either with a miss naming m or with a miss that allocates another idle MSHR,
answer a hit only for a line with no MSHR pending, delay any response or fill
notice by any number of cycles, and drop ``l1_req_ready`` in any cycle. The unit
does not depend on the hit rule.

Events that meet
----------------

.. list-table:: Outcome when two events meet
   :header-rows: 1
   :widths: 35 65

   * - events
     - outcome
   * - fill notice for m in the same cycle as a miss response naming m
     - park bypass, probe at the port in cycle 4. Entries already parked on m
       wake through the compare in the same cycle.
   * - miss response naming m after m's fill notice
     - forbidden by rule 3. The group would park on m and sleep until a later
       miss reuses m and that fill notice arrives. Without such a miss its load
       never retires.
   * - replay select and new probe
     - both start if the request queue has room for two, otherwise only the
       replay
   * - replay read landing and new probe
     - the new probe waits one cycle
   * - two groups on one line
     - each holds its own entry and probe. The cache can name the same MSHR for
       both (one fill notice wakes both and the older one replays first), name
       two MSHRs (each group wakes on its own notice), or answer the later
       probe with a hit.
   * - ready entries in both banks
     - the bank that holds the turn replays first
   * - response with no outstanding probe
     - dropped, the sticky error bit is set, and no entry or probe FIFO entry
       changes
   * - fill notice matching no entry
     - ignored, with no entry change and no error bit
   * - fill notice naming the old MSHR of an entry whose replay is outstanding
     - no match, since valid is clear while the probe is outstanding

Under rules 1, 2 and 4 a response with no outstanding probe and a fill notice
matching no entry cannot arise from this unit's own probes. Both models assert
that every response finds its probe and that every fill notice wakes at least
one group or meets its miss in R1. The testbench should still inject both and
check the outcomes above.

Model checking
--------------

Both models are in ``model/`` and are checked with Rumur, the Debian package
``rumur``. ``make model`` generates each checker in C with four threads, builds
it with ``gcc -O2 -mcx16``, runs it with a limit of 280 s, and fails on any
error, deadlock, time-out or result that it cannot read. Idle fields are
undefined so that they do not multiply the states. Deadlock detection is set to
stuck (no rule enabled), because an idle clock cycle in the pipeline model
leaves the state unchanged. Liveness is checked as Rumur defines it, so a goal
state must be reachable from every reachable state. The workload is finite and
starts again once every load has retired.

The message model, ``model/vlu_replay_msg.m``, has one rule for each message:
dispatch of a load, new probe (reserve an entry, write its record, send the
request), cache response into R1, park or free in R1, fill notice, replay of
the oldest ready entry of either bank, and retire. A message that a state does
not expect fails an assertion. The fill notice may arrive while its miss is
still in R1, which is how the park bypass appears at this level. The constant
``LateMissForbidden`` set false lets the cache break rule 3.

The pipeline model, ``model/vlu_replay_pipe.m``, has one rule, a clock edge.
The cycle's inputs (``l1_req_ready``, a group from the coalescer and its line,
the cache response and the fill notice) are chosen in every legal combination.
It holds the entry flops and bank macros, the age matrices, the bank turn, the
reservation register, the read in flight, the request queue with its credit,
the probe FIFO, and the response and fill registers. The constant
``ParkBypass`` set false removes the park bypass.

.. table:: Properties checked

   ===========  ==========================================================================
   property     check
   ===========  ==========================================================================
   ownership    an entry holds at most one group and every outstanding group holds one
                entry, a new probe writes only a free entry, a miss parks in the
                group's own entry, and a fill notice wakes exactly the groups parked on
                its MSHR
   data         a replayed record equals the one written, and a group completes only
                with a hit on its own line
   order        every response matches the oldest outstanding probe, the probe FIFO
                tracks the cache's requests, and loads retire in order
   flow         the request queue and the probe FIFO never overflow (pipeline only)
   latency      fill notice to replayed probe at most 5 counted cycles (pipeline only)
   progress     no deadlock, and every started group completes and its load retires
   ===========  ==========================================================================

The latency count starts with the fill notice at the port and stops when the
replay is at the head of the request queue with ``l1_req_valid`` high. It
leaves out the cycles in which the queue's head could not leave and, from
cycle 1, the cycles in which the wakeup loop selected another group. The count
reaches 5 and never more. With the limit lowered to 4 the check fails on
scenario T8, and with 3 on the park bypass path. In the run with one entry in
bank 1 the count never exceeds 4.

Sizes
~~~~~

The models use the smallest sizes at which every pair of requests can collide.

.. table:: Model sizes

   ======================  ==========  ==========  ===================================================
   item                    messages    pipeline    why it is enough
   ======================  ==========  ==========  ===================================================
   banks x entries         2 x 2       2 x 2       two ready entries in one bank for the age matrix,
                                                   ready entries in both banks for the turn
   groups                  6 (2 loads  4 (2 loads  more groups than entries in the message model, so
                           of 3)       of 2)       the reservation runs out
   lines                   2           2           groups share a line, and lines compete for MSHRs
   MSHRs                   2           2           two groups on one MSHR, two MSHRs on one line, and
                                                   reuse after a fill notice
   request queue           none        3           full size, since its credit is the rule checked
   probe FIFO              3           2           outstanding probes fill it
   ======================  ==========  ==========  ===================================================

Four groups in four entries never run out of entries, so the pipeline model is
also run with one entry in bank 1. Five groups in four entries took 8 minutes
without the latency counters, over the five-minute limit. The latency counters
multiply the states that the liveness check must revisit by about five, so at
two entries a bank one run measures latency and another proves progress.

Runs
~~~~

These are the results of ``make model`` with four threads. The times are the
checker's own and leave out about 7 s of generation and compiling for each
run. In all, the message model takes about 1.5 minutes and the pipeline model
about 3 minutes. A failing run's state count depends on thread timing.

.. table:: Model runs

   ===============  =================================  ==========  ===========  ======  =================
   run              configuration                      states      rules fired  time    result
   ===============  =================================  ==========  ===========  ======  =================
   msg              as listed                          2,985,727   9,817,420    75 s    pass
   msg_late_miss    rule 3 dropped                     326,793     695,579      2 s     deadlock, as
                                                                                        intended
   pipe_latency     latency measured, no liveness      1,512,039   10,083,158   45 s    pass
   pipe_progress    liveness, no latency counters      256,247     1,851,782    52 s    pass
   pipe_short_bank  one entry in bank 1, both checks   280,943     2,017,358    42 s    pass
   pipe_no_bypass   one entry in bank 1, no park       113,231     893,446      23 s    liveness fails, as
                    bypass                                                              intended
   ===============  =================================  ==========  ===========  ======  =================

Each of the following changes was also checked once by hand, and each failed
as shown. The failures are the scenarios below.

.. table:: Checks seen to fail

   ==============================================================  ===========================================
   change                                                          failure
   ==============================================================  ===========================================
   latency limit lowered to 3                                      bypass path over the limit (T1)
   replay credit without the read in flight                        replay read overflows the queue (T4)
   new probe credit without the replay selected in the same cycle  replay read overflows the queue (T5)
   ``l1_req_valid`` not held low with the probe FIFO full           probe FIFO overflow (T6)
   latency counted through the selects of other groups             replayed probe after 6 cycles (T7)
   latency limit lowered to 4                                      replayed probe after 5 counted cycles (T8)
   new probes held while any entry is ready, limit lowered to 4    the same as above
   ==============================================================  ===========================================

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Address generation, the coalescer's grouping, extract, crossbar, merge
  buffer and the retire queue. A group is a line and a group number, and a
  load retires as soon as all its groups have hit.
- The 64-slot load ring, the APB watermarks (a replay-queue occupancy watermark
  would stop new probes earlier, which only removes behaviour) and resets.
- The probe FIFO's full depth of 8 and the cache latency of up to 7 cycles, so
  the models say nothing about throughput.
- In the message model, the bank turn and the priority of replays over new
  probes. Either bank may replay, and a replay or a new probe may go first.
- Fairness. Liveness shows that completion stays reachable, not that it is
  reached when the cache keeps missing or holds ``l1_req_ready`` low.
- The pipeline model's liveness at two entries a bank with the latency counters
  on, and latency with more groups than entries at two entries a bank.

Decisions
---------

The specification left these points open. The models fixed them as follows.

1. A replay clears valid and sets in-flight when it is selected. Free is
   neither flop set. The wakeup compare is valid, not ready, and an equal MSHR
   ID.
2. The select works on the ready bits updated by the same cycle's compare, but
   not on an entry written ready by the park bypass, which is selected one
   cycle later.
3. The probe FIFO is pushed at acceptance and popped in R1, and its being full
   holds ``l1_req_valid`` low. The specification's limit of 8 outstanding
   probes is enforced there.
4. The request queue credit is as tabulated. A new probe may start in the same
   cycle as a replay select and while other entries are ready. Holding new
   probes while any entry is ready was also checked and does not lower the
   latency bound of 5.
5. The reservation is registered, counts the entries free at the start of the
   cycle, and breaks a tie toward bank 0 and the lowest entry.
6. The age is set at the new probe and kept through replays, so a group that
   misses again keeps its place.
7. The turn passes to the other bank after every select.
8. A fill notice that matches no entry is ignored without an error bit.
9. The latency limit is stated per woken group, leaving out the cycles held by
   the port and by other groups' selects.
10. The cache model answers a hit only for a line with no MSHR pending, and may
    allocate a second MSHR for a line that has one pending.

Tests from the counterexamples
------------------------------

Each scenario is given at the ports and in cycles. The testbench must
reproduce each one at full size with a scoreboard that checks every group once
and every load once in order. It does so as follows, with distinct lines for
the groups, since the unit never compares lines and the port would otherwise
not tell them apart.

========  ===============================================================
Scenario  Testbench
========  ===============================================================
T1, T3    ``+test=fill_same_cycle``: replays exactly 4 and 3 cycles after
          the fill notice
T2        the cache model asserts the rule in every run
T4, T5    scripted at the start of ``+test=backpressure``, checking the
          cycle of every accepted request
T6        every run checks that at most 8 requests are outstanding
T7, T8    scripted at the start of ``+test=fill_same_cycle``
========  ===============================================================

T5 as tabled below found that the unit let a new request take the queue's last
place in the cycle in which a fill notice woke a group. The unit now holds the
new request out of the last free place of the queue in any cycle with a
registered fill notice (:doc:`interface`,
Request handshake), which the model's credit, counting only a selected
replay, does not need.

**T1, park bypass (design review R1).** Group A's probe is accepted and
``l1_req_ready`` stays high.

=====  ================================================  ======================================
cycle  ports                                             expected
=====  ================================================  ======================================
0      miss response for A naming m, fill notice for m
1                                                        A written ready in R1
4                                                        A's replayed probe at the port, not
                                                         earlier
=====  ================================================  ======================================

Without the bypass A sleeps and its load never retires (``pipe_no_bypass``).
With a second group B parked on m earlier, B's probe is at the port in cycle 3
and A's in cycle 4.

**T2, late miss (design review R2).** Groups A and B are on one line and B's
probe is accepted one cycle after A's. In cycle 0 A's miss naming m and the
fill notice for m arrive. B's response, in cycle 1 or later, must be a hit
or a miss naming another MSHR. The testbench's cache model asserts rule 3, and
a run of that model with a late miss naming m must be seen to fail its
assertion. With the rule dropped, ``msg_late_miss`` ends with four groups
parked on m after its fill notice and no entry free, a deadlock.

**T3, normal wakeup.** A's miss naming m is at the port in cycle -1 and the
fill notice for m in cycle 0, with ``l1_req_ready`` high. A's replayed probe
is at the port in cycle 3.

**T4, replay credit counts the read in flight (R3).** Groups A to D are on one
line, and the cache names m for A and B.

=====  =====================  ==============================  ======================================
cycle  ``l1_req_ready``       ports                           expected
=====  =====================  ==============================  ======================================
1      low                                                    new probe A queued
2      high                                                   A accepted, new probe B queued
3      high                   miss for A naming m             B accepted
4      low from here          miss for B naming m, fill       new probe C queued, A parked
                              notice for m
5      low                                                    A selected, B written ready, new
                                                              probe D queued (2 in the queue)
6      low                                                    A's read lands (3 in the queue), B
                                                              not selected
=====  =====================  ==============================  ======================================

When ``l1_req_ready`` rises, C, D and A leave and B is selected. All four
groups must complete.

**T5, new probe credit counts the same-cycle select.**

=====  =====================  ==============================  ======================================
cycle  ``l1_req_ready``       ports                           expected
=====  =====================  ==============================  ======================================
1      low                                                    new probe A queued
2      high                                                   A accepted
3      low from here          miss for A naming m             new probe B queued
4      low                    fill notice for m               A parked, new probe C queued
5      low                                                    A selected, new probe D offered and
                                                              held (2 queued plus the select)
6      low                                                    A's read lands, D still held
=====  =====================  ==============================  ======================================

**T6, probe FIFO full.** Hold every response while ``l1_req_ready`` is high
and new probes keep coming. After 8 acceptances ``l1_req_valid`` must be low
until a response reaches R1, and the ninth probe then goes out in order.

**T7, latency under contention.** Groups A, B and C are on one line, and the
queue is empty at the start, so A and C are placed in bank 0 and B in bank 1.
``l1_req_ready`` is high throughout.

=====  ================================================  ======================================
cycle  ports                                             expected
=====  ================================================  ======================================
-3     miss for A naming m0
-1     miss for B naming m0
0      miss for C naming m1, fill notice for m1          C takes the park bypass
1      fill notice for m0
2                                                        A and B woken, A selected (bank 0
                                                         holds the turn and A is older than C)
3                                                        B selected (bank 1)
4                                                        C selected, A's probe at the port
5                                                        B's probe at the port
6                                                        C's probe at the port
=====  ================================================  ======================================

C's probe comes 6 cycles after its fill notice. Two of those cycles went to A
and B, so the testbench's latency check must leave out the cycles in which
other groups are selected, as stated under Timing.

**T8, port hold followed by a short credit.** Groups A to D are on one line.
A and C are placed in bank 0, B and D in bank 1.

=====  =====================  ==============================  ======================================
cycle  ``l1_req_ready``       ports                           expected
=====  =====================  ==============================  ======================================
-3     low                                                    new probe A queued
-2     high                                                   A accepted, new probe B queued
-1     high                   miss for A naming m0            B accepted
0      low                    miss for B naming m1, fill      A parked
                              notice for m1
1      low                    fill notice for m0              B written ready, new probe C queued
2      low                                                    A selected (bank 0 holds the turn),
                                                              new probe D queued behind C
3      high                                                   C accepted, A's read lands, B not
                                                              selected (2 queued plus a read)
4      low                                                    B selected
5      high                                                   D accepted, B's read lands
6      high                                                   A accepted
7      high                                                   B's probe at the port
=====  =====================  ==============================  ======================================

B's probe comes 7 cycles after its fill notice. Cycles 2 and 4 were held by
the port, so the counted latency is 5, the specification's limit.

