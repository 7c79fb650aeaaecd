Function checks
===============

Run f01 is ``make ci``'s function half, ``signoff run signoff/vlu.toml --only
lock,design,bench,mutants -j 6``, on a clean clone of commit c67aa01. Coverage
was run the same way on commit b22cab5 (run f00), ahead of the bench's T4 to T8
scenarios, and passed; it joins CI at RTL freeze.

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 368 s
   figures: bench_hit_groups_per_cycle=1 bench_steady_start_ns=297.2 bench_steady_end_ns=672.2

=============================  ================  ======================
Figure                         Bar               f01
=============================  ================  ======================
Bench runs passing             12 of 12          12 of 12
Hit groups per cycle           at least 1.0      1.000
Mutants caught, all modules    26 of 30          28 of 30
Mutants caught, control        14 of 20          17 of 20
=============================  ================  ======================

The first mutant run, on commit 7203e16, caught 23 of 30. Its survivors showed
that the bench never read STATUS with eight or more loads in flight, never
filled the replay queue, and never checked the replay order. The replay_order
run and the STATUS checks of apb_regs followed, and each new check was seen to
fail on a copy of the RTL with one planted fault (a status bit forced to 0, an
age-matrix bit stuck, an entry never ready, the turn stuck).

Survivors of f01
----------------

Each changes only a value that the ports cannot show with a short test, so
none had a test at f01 (run f02 below answers 95 and 109):

- 9, 95: the reset value of a probe FIFO entry and of a request-queue record.
  Both are written before they are read.
- 23: the value that a core reset writes into the merge buffer's per-slot
  counts. Every allocation writes the count before the slot is used.
- 107: the reset of ``alloc_valid`` in dispatch. An allocation in the reset
  cycle reaches merge and retire while they are in reset too.
- 109: the capture enable of the replay-occupancy field of the status
  snapshot. A snapshot then takes that field one or more cycles late, which
  only a read timed to the snapshot's clk cycle could see.

Status snapshot and orphan responses at a reset
-----------------------------------------------

Cause and fix
~~~~~~~~~~~~~

The specification listed as a known weakness that a core reset landing near the ``pclk`` edge
that copies a status snapshot could give one snapshot of mixed old and cleared bits. The held
snapshot on ``clk`` carried the core reset, so the reset changed it at a time unrelated to
``pclk``, while the ``pclk`` side could be copying it. A zero-delay simulation settles such a
race one way or the other for all bits together, so no bench run can show the mixed bits
themselves. It can show their cause, which is a copy taken while ``rst_n`` is low that returns
cleared counters no capture produced.

The core_reset run now holds a core reset of 240 cycles in idle, at three phases of the
snapshot loop, and reads ``LOADS``, ``PROBES`` and ``HITS`` through it. Every read that
completes while ``rst_n`` is low must return the count from before the reset, and every
counter must read 0 by 10 ``pclk`` cycles after the end of the reset. On the RTL before the
fix the run fails:

.. code-block:: text

   ERROR cycle 5076: counter at 014 reads 0 in pclk cycle 634 with rst_n low, 1545 before the reset
   core_reset: phase 0: 11 reads while rst_n was low, 9 changed
   core_reset: phase 1: 10 reads while rst_n was low, 0 changed
   core_reset: phase 2: 11 reads while rst_n was low, 10 changed
   BENCH FAIL

In phase 1 the ``pclk`` side was waiting for an acknowledge when the reset began, so it made
no copy until the reset ended. That is why the fault depends on the phase.

The fix takes the core reset off the held loads, replay and counter fields in ``vlu_apb``, so
only a capture changes them, and the handshake keeps every capture away from a copy. The held
orphan flag keeps its reset. It is one bit, so a copy at the reset edge takes it whole, and a
flag left set would set ``ERR_ORPHAN`` again after a clear. A core reset now leaves the last
snapshot readable until the first snapshot after it lands, as the interface document says
under Core reset alone and Power-on. No latency or handshake changed. The ``[[crossing]]``
entries still name the same flops, so they were left as they were.

An orphan response in the last cycles before a reset is settled in the interface rather than in
the RTL (Orphan responses near a reset). The core_reset run sends a response while the core is
in reset, which must leave ``ERR_ORPHAN`` clear, and one in the first cycle after the reset,
which must set it within 10 ``pclk`` cycles. The apb_reset run sends one more than 10 ``pclk``
cycles before an APB reset, after which the bit must stay clear, and one during an APB reset,
which must set it within 10 ``pclk`` cycles of the end of the reset. Both runs also passed on
the RTL before the fix, because these rules describe what that RTL already did.

=================================================  ==================  ==================
Run                                                Before the fix      After the fix
=================================================  ==================  ==================
core_reset, reads changed while ``rst_n`` was low  19 of 32            0 of 32
Bench runs passing (Verilator, seed 1)             11 of 12            12 of 12
Four-state reset check (scripts/check_reset_x)     pass                pass
=================================================  ==================  ==================

After the fix, ``signoff run signoff/vlu.toml --only lock,design,bench -j 4`` gave PASS for
lock, design (14 of 14) and bench (16 of 16), with ``bench_hit_groups_per_cycle=1``. All twelve
runs also passed from all-ones and from random starts, and core_reset, apb_reset and apb_regs
with seeds 2 and 3. ``signoff run signoff/vlu.toml --only lock,design,bench,coverage -j 4``
passed with 100% of lines and 100% of branches. Gate-level simulation, the crossing check and
the flow were not run on the changed RTL.

Mutant survivors
~~~~~~~~~~~~~~~~

The bench now checks that ``l1_req_line``, ``vrf_wr_vd``, ``vrf_wr_data`` and ``vrf_wr_be`` are
0 in every reset cycle, and the apb_regs run polls ``STATUS`` while single-group loads miss one
at a time. No read may show more replay entries in use than loads in flight. Each check was
first seen to fail on a copy of the RTL with the fault planted by hand:

- 95, ``queue_record[0]`` kept through a core reset: every run failed at bring-up, with
  ``l1_req_line`` at its old value in reset.
- 109, the replay field of the snapshot taken in every cycle: apb_regs failed with
  ``STATUS reads 00000100: 1 replay entries in use with 0 loads in flight``.

Run f02, ``signoff run signoff/vlu.toml --only lock,design,bench,mutants -j 4`` on the
working tree with these changes, then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 662 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_merge.outstanding (Yosys's $memwr_v2, pin DATA, bit 3 of 5)
           note: survivor 107 (control): rtl/vlu_dispatch.sv:192: u_core_reset_sync.stage2 stuck at 1 in 'if (core_reset) begin', in the logic of u_dispatch.alloc_valid

=============================  ============  ======  ======
Figure                         Bar           f01     f02
=============================  ============  ======  ======
Mutants caught, all modules    26 of 30      28      29
Mutants caught, control        14 of 20      17      19
=============================  ============  ======  ======

Mutant 95 was caught by the long_latency run. The change to ``vlu_apb`` redrew number 109,
which is now a mutant of ``vlu_agen`` and was caught. Mutant 9 was set aside by the tool.

Mutants 23 and 107 after run f02
--------------------------------

Both were reproduced on scratch copies of the RTL, and both survive every test that keeps
to the interface. The proofs below show why, and one assumption of the proof for mutant 23 is
still open.

=======  ==============================================================================
Mutant   Change
=======  ==============================================================================
23       A core reset writes 8 instead of 0 into the outstanding count of slot 19.
107      ``alloc_valid`` loses its reset and takes ``capture_valid`` in every cycle, so it
         is high after the first reset edge when a load was captured in the cycle that
         ends at that edge.
=======  ==============================================================================

Reset on a captured load
~~~~~~~~~~~~~~~~~~~~~~~~

The core_reset run now ends with four pulses of ``rst_n`` of the shortest legal length (3
cycles) while loads stream in from the workload set, all hits at a latency of 1. The pulses
begin 0 to 3 cycles after a dispatch transfer, and in 2 of the 4 a load is captured in the
cycle that ends at the first reset edge, which is the case that mutant 107 changes. After
each reset the run waits for 24 accepted loads, so slots 0 to 23 are allocated again at once.
Every load must retire with its data, and the counters and ``STATUS`` are checked at the end.

The run passes on the RTL and on the copies with mutant 23 or mutant 107, so it catches
neither. With the pulse cut to a single clock edge, below the 3-cycle minimum under Resets in
the Bukoba-VLU interface document, the run still passes on the RTL and fails on the copy with
mutant 107:

.. code-block:: text

   ERROR cycle 7320 vrf: retire with no load in flight
   ERROR cycle 7717: 0 loads accepted after the reset at offset 1, expected 24

A one-edge reset ends before merge and retire see the stray ``alloc_valid``, so they allocate
slot 0 to a load that does not exist. A reset of two or more edges resets both at that edge.
This is the only input found that shows mutant 107, and the bench keeps to the legal length.

Proofs
~~~~~~

``make prove-mutants`` runs the four SymbiYosys tasks below from ``formal/``, each in a folder
of its own under ``FORMAL_DIR`` (default ``build/formal``). Together they took 11 minutes on one
core. Each builds a miter of the RTL against a mutant that ``formal/mutate.tcl`` makes from it
by one text change, and that script stops when the text is not found exactly once. The miter
compares every output and every flop of the two copies except those that the mutant may change,
so induction needs only two lemmas that the harnesses assert (the synchronizer output against
the sampled ``rst_n``, and no decoded group of slot 19 before its allocation). The clock gates
become clock enables (``formalff -declockgate``) on a behavioural model of the gate cell,
``scan_en`` is 0 and every flop starts at 0.

For mutant 107 the miter holds the core reset synchronizer, dispatch, the merge buffer and
retire, and every other input of these is free in every cycle. ``alloc_valid`` reaches only the
merge buffer and retire, and the rest of the unit sees only the outputs of dispatch, which are
compared, so the reduction keeps every path from the mutant to a port. The row read of the
merge buffer is an input that both copies share, because no bank write depends on an
allocation and the read enable and row are compared. ``rst_n`` is low at power-on and stays
low for at least 3 samples, as the interface requires.

For mutant 23 the miter holds the merge buffer alone. It assumes that a group of slot 19
reaches the merge buffer only at or after the edge that allocates slot 19 since the last reset
edge, and it compares the count of slot 19 only once that allocation has taken place. A count
that a reset wrote and no allocation has replaced is then never read.

=========================  =====================  ====================  ===============================  ======
SymbiYosys file            Task                   Engine, depth         Result                           Time
=========================  =====================  ====================  ===============================  ======
``alloc_reset.sby``        ``prove``              yices, induction, 4   pass, mutant 107 unobservable    406 s
``alloc_reset.sby``        ``short_reset``        yices, BMC, 12        fails at step 9, as it must      121 s
``outstanding_reset.sby``  ``merge``              yices, induction, 3   pass, mutant 23 unobservable     70 s
                                                                        under the assumption
``outstanding_reset.sby``  ``merge_early_group``  yices, BMC, 6         fails at step 3 on               43 s
                                                                        ``slot_done[19]``, as it must
=========================  =====================  ====================  ===============================  ======

The two failing tasks are the same miters with the condition removed. In ``short_reset``
``rst_n`` may rise after one low sample, and in ``merge_early_group`` a group of slot 19 may
arrive before its allocation. SymbiYosys reports each as passed only because it failed
(``expect fail``). The make target stops on any other outcome.

Premise of the proof for mutant 23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot number travels in flops from dispatch to the merge buffer, and sits in a replay macro
row while its group is parked. A core reset clears every valid flop on the way. The macro rows
keep their contents, so a stale row can only return through a valid or ready replay entry, or
through a request-queue or probe-FIFO record that names the entry. The harness
``formal/outstanding_premise.sv`` calls a slot known when it has been allocated since the last
reset edge, counting an allocation at the current edge, as the premise does, and checks each
place below. Every check holds for all 64 slots, so the premise for slot 19 is one case.

=================  ==========================================  ====================================
Stage              Slot held in                                Checked
=================  ==========================================  ====================================
dispatch skid      ``head_slot``, and ``head_slot + 1`` when   entry count against ``slot_counter``
                   both entries are valid                      and ``capture_valid``, the captured
                                                               entry is the last, each slot known
                                                               or being captured
address lanes      ``a1_slot``, ``pass_slot``                  known while valid
coalescer          ``pending_slot``, ``group_slot``            known while a lane is pending or
                                                               ``group_valid``
request queue      record bits 47:42, and the replay entry     known, and the entry's row holds a
                                                               known slot
probe FIFO         ``meta_q`` bits 5:0 and ``entry_q`` of the  as the request queue, and
                   ``fifo_count`` entries from                 ``write_pointer``, ``meta_valid``
                   ``read_pointer``                            agree with the count
replay queue       low macro row bits 47:42                    every valid or ready entry's row
                                                               holds a known slot
replay read        low macro ``rdata``                         known, as is the row read
extract, crossbar  ``ext_slot``, ``xbar_slot``                 known while valid
=================  ==========================================  ====================================

The harness flattens the whole unit and ties its taps to the nets. ``rst_n`` is free in every
cycle, so resets of any length are covered. The configuration outputs of ``vlu_apb`` and
``retire_done`` are free inputs, which covers every configuration and every retire timing,
because the APB unit runs on ``pclk`` and retire only throttles dispatch through the count of
loads in flight. The clock gates become clock enables on ``formal/icg_model.sv``, as in the other
tasks, after the register arrays are mapped to flops, since ``vlu_agen`` keeps its lane offsets in
an array on a gated clock. The script stops when a net other than an unused read branch of the
request queue is left without a driver. Tying the taps with a plain ``connect -set`` also cut the
nets that ``proc`` had made as aliases of a tap, which left the conditions of several checks
free, so the taps are tied with ``-nounset``.

``make prove-premise`` runs the four tasks below from ``formal/outstanding_reset.sby``, after the
age-order tasks of the next section, in its own target because ``premise`` alone takes 16
minutes. The four took 19 minutes together, each task on one core. The proof is split in two.
``premise_front`` proves the dispatch, address-lane and coalescer checks with nothing assumed.
``premise`` takes them as assumptions and proves the other checks and the premise itself. It
also cuts the replay read index of each bank loose from the age matrix and the select, and lets
it name any ready entry of its bank. Each assumption is sound only if it holds in every
reachable state. The first is what ``premise_front`` proves. The second is what the age-order
tasks prove on the replay queue, as the next section shows. Without it a bank with a ready entry
and a cycle in its matrix would select nothing and replay row 0, whatever that row holds. Before
the split, one induction over all the checks was stopped undecided after 8 minutes.

============================  ====================  =========================================  ======
Task                          Engine, depth         Result                                     Time
============================  ====================  =========================================  ======
``premise_front``             yices, induction, 1   pass                                       41 s
``premise_front_stale_load``  yices, BMC, 12        fails at step 6 on the ``a1_slot`` check,  63 s
                                                    as it must
``premise``                   yices, induction, 1   pass for every slot, under the two         964 s
                                                    assumptions
``premise_parked_entry``      yices, BMC, 16        fails at step 10 on the replay-entry       79 s
                                                    check, as it must
============================  ====================  =========================================  ======

In ``premise_front_stale_load`` a core reset leaves ``a1_valid`` of ``vlu_agen`` as it is. The
trace transfers a load at step 3. At the edge where the core reset begins, A1 takes the load and
dispatch registers its allocation. The next edge clears the allocation and leaves A1 valid, so at
step 6 A1 holds slot 0, which is not known. In ``premise_parked_entry`` the reset leaves the
replay valid bits as they are. The trace claims entry 0 of bank 0 for a group of slot 0 at the
edge where the core reset begins, so at step 10 the entry is still valid over a macro row whose
slot is not known.

Age order of the replay banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each replay bank keeps one bit per pair of its 64 entries, ``older[pair_index(i, j)]`` for
i < j. In the select of entry i, ``older_than[j]`` reads that bit as entry j older than entry i
for j < i, and its negation for j > i. The relation is therefore irreflexive, antisymmetric and
total by construction, and it is a strict total order when it is also transitive. A core reset
writes 0, which orders the entries by index with entry 63 the oldest, and a claim of entry j
sets every pair bit of j, which makes j the youngest. A pair bit changes only with its own value
and the claims of its two entries, and the claim decode is one-hot within a bank.

A strict relation that is total, antisymmetric and transitive on a finite set gives every
non-empty subset exactly one minimal element, an element of the subset that no other element of
it is older than. To find one, start from any element and move to an older element of the
subset for as long as there is one. By transitivity each element met is older than every element
met before it, so no element is met twice, since it would then be older than itself. The walk
therefore ends at a minimal element within as many steps as the subset has elements. Two
distinct minimal elements cannot exist, because totality makes one of them older than the other.
``select[i] = ready_now[i] & ~|(ready_now & older_than)`` is set exactly for the ready entries
that no ready entry is older than, which are the minimal elements of the ready set. While any
entry is ready, ``select`` is one-hot, and ``bank_read_index``, the OR of the indices of the
selected entries, names that ready entry. This is the rule that the ``premise`` task assumes.

``formal/age_order.sby`` checks both steps on ``vlu_replay`` alone, one bank per task, with every
input free in every cycle, ``scan_en`` included. The age clock gate stays in the model as a clock
enable (``formalff -declockgate`` on ``formal/icg_model.sv``), so the matrix changes only at an
edge that the gate passes. The matrix flops take no initial value.

The ``order`` tasks pick three entries of the bank in index order, as constants that are free at
the start and then held. In every cycle they check that no entry is older than itself and that
each pair is ordered one way only, and from the first reset edge on that the three relations form
no cycle in either direction. Any three entries that form a cycle can be named in index order, so
the check covers every triple of the bank. The three relations at the next edge depend only on
their own values and the claims of the three entries, so the check closes by induction of depth
1 with no other lemma.

The ``select`` tasks hold the matrix and the ready bits still, from any start value. The harness
assumes no claim and no reset, so the gate keeps the matrix, and ``ready_now`` is cut loose from
the entry flops and held at a free constant. For two distinct entries picked the same way, the
harness checks that they are never selected together, which needs only antisymmetry. A scan in
the harness then walks the entries in index order, one per cycle, and keeps a ready entry that
no scanned ready entry is older than, as in the walk above. At each step it assumes that the
scanned entry, the kept entry and any third entry form no cycle. The ``order`` tasks prove this
for every triple in every reachable state, so the assumption admits every reachable matrix. Once
every ready entry has been scanned, the harness checks that the RTL selects the kept entry and
that the read address of the bank's low macro, the net that the ``premise`` task cuts, names a
ready entry.

Run f04 is ``make prove-premise``, with ``FORMAL_DIR`` outside the build folder, on the working
tree with these files. Each task ran on one core. The whole target took 28 minutes, 8.4 of them
in the tasks below. The four tasks of the previous section gave the same results as before, in
50 s, 69 s, 980 s and 84 s.

========================  ====================  ==========================================  ======
Task                      Engine, depth         Result                                      Time
========================  ====================  ==========================================  ======
``order_bank0``           yices, induction, 1   pass                                        137 s
``order_bank1``           yices, induction, 1   pass                                        111 s
``order_stale_pair``      yices, BMC, 6         fails at step 3 on a cycle, as it must      91 s
``order_no_reset``        yices, BMC, 4         fails at step 1 on a cycle, as it must      13 s
``select_bank0``          yices, induction, 1   pass                                        61 s
``select_bank1``          yices, induction, 1   pass                                        75 s
``select_one_sided``      yices, BMC, 2         fails at step 0 on two selected entries,    8 s
                                                as it must
``select_blind``          yices, BMC, 4         fails at step 1 on the select of the kept   9 s
                                                entry, as it must
========================  ====================  ==========================================  ======

In ``order_stale_pair`` a claim of entry 1 leaves its pair bit with entry 0 as it is. The trace
picks entries 0, 1 and 22, resets at step 0 and claims entry 22 and then entry 1, so at step 3
entry 1 is older than entry 0, entry 22 older than entry 1 and entry 0 older than entry 22. In
``order_no_reset`` the enable of the age clock gate loses the core reset, so the reset leaves the
matrix at its start value, and step 1 has a cycle. In ``select_one_sided`` the lower-index form of
``older_than`` loses its negation, and entries 62 and 63, both ready, are both selected. In
``select_blind`` the select ignores whether an older entry is ready. Entry 0 alone is ready, an
entry that is not ready is older, and no entry is selected. With the assumption on the triples
taken out of a scratch copy of the ``select`` harness, not kept, BMC fails at step 3 on a ready
set with a cycle, so the ``select`` proof does rest on the order.

The first version of the ``order`` harness read the three relations by a variable index into an
8,192-bit tap of both banks, and took entries in any order. Its base case alone took 25 minutes
and its induction step was stopped after 30. Picking each entry's row by an AND-OR of one-hot
decodes brought the base case to 45 s, but the induction step was still open after 15 minutes.
One bank per task and the entries in index order gave the times above.

What is still open
~~~~~~~~~~~~~~~~~~

The ``premise`` task and the age-order tasks are separate models, and the step that joins them is
the argument above rather than one run. The ``order`` tasks cover ``vlu_replay`` under every
input, which includes every input that the unit gives it, and the ``select`` tasks cover every
ready vector and every matrix whose triples form no cycle. The read index of the RTL therefore
names a ready entry in every reachable state of the unit, which is what ``premise`` assumes. The
``order`` tasks hold from the first reset edge, and in the ``premise`` model the reset
synchronizer starts at 0, so the unit's first edges are core reset edges. No run checks the whole
unit with the age matrices kept in the model.

The ``order`` tasks show that each matrix is a strict total order, not that it is the order of the
claims. A gate that dropped a claim would leave a total order, only the wrong one, and no task
above fails on it. The ``replay_order`` bench run checks the age order of every replay at full
size, and that is the evidence for the order itself.

The earlier ``premise`` task, one ``abc pdr`` run on the whole unit with the clock gates kept as
latches, is replaced by the tasks above. Its harness had the same tap fault. Elaborated again
from commit 97451d7, its ``if (core_reset_tap)`` that clears the allocation flag selects on a
net with no driver, which SymbiYosys makes a free input, so its 25-minute run checked a model in
which the flag could clear in any cycle. A checker on a scratch copy of the RTL, not kept, tested
the premise for every slot over the twelve bench runs with seed 1. It saw 14,690 groups reach the
merge buffer, 247 of them in slot 19, and none before the allocation of its slot.

The proof for mutant 107 holds only for resets of at least 3 samples. The interface does not
say what a glitch on ``rst_n`` that spans a single clock edge does, and such a glitch makes the
mutant visible. The gate-cell model (``formal/icg_model.sv``) is the project's own, written from
the cell's function, and was not compared with the kit's.

Run f03, ``signoff run signoff/vlu.toml --only mutants -j 1`` on the working tree with the new
core_reset check, took 1584 s. The same tree passed ``lock``, ``design`` (14 of 14) and
``bench`` (16 of 16) with ``bench_hit_groups_per_cycle=1``, and the twelve runs took 2.7 s of
simulation together.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1584 s
           note: survivor 23 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_merge.outstanding (Yosys's $memwr_v2, pin DATA, bit 3 of 5)
           note: survivor 107 (control): rtl/vlu_dispatch.sv:192: u_core_reset_sync.stage2 stuck at 1 in 'if (core_reset) begin', in the logic of u_dispatch.alloc_valid

=============================  ============  ======  ======  ======
Figure                         Bar           f01     f02     f03
=============================  ============  ======  ======  ======
Mutants caught, all modules    26 of 30      28      29      29
Mutants caught, control        14 of 20      17      19      19
=============================  ============  ======  ======  ======

APB reset alone under a dispatch limit (f05)
--------------------------------------------

An APB reset alone could let the core take the register reset values (``DSP_EN`` = 1,
``LOADS`` = 64, ``REPLAY`` = 128, ``CNT_EN`` = 1) while the APB domain was still in reset,
against doc/interface.rst (APB reset alone). The reset drove the configuration request
toggle to 0 and the held copy to the reset values at one edge. When the toggle was 1, which it
is at about half of all edges since the handshake runs freely, the ``clk`` side saw the change
as a transfer and captured the reset values 3 to 4 ``clk`` cycles later. The earlier
``apb_reset`` run raised its watermark check to 64 before the reset, so it passed.

The fix carries the APB domain's synchronized reset to ``clk`` through a third ``vlu_sync``
(``apb_running``) and blocks the capture while it is low. The acknowledge still follows the
request, so the toggle that the reset makes is consumed without a capture. The held copy lost
its reset: each launch loads it, the first one after every APB reset included, and the core
cannot capture before that launch, so the reset no longer changes it under a capture at any
ratio of the two clocks.

The ``apb_reset`` run now keeps the programmed watermark check through the reset and raises it
only when the APB domain leaves reset. It then runs 32 more APB resets alone with the
register-file port stalled and a load offered in every cycle, alternately under
``WMARK.LOADS`` = 5 (two loads retire during each of those resets) and ``CTRL.DSP_EN`` = 0,
with ``preset_n`` low for 3 to 10 ``pclk`` cycles (each length four times) and falling 0 to 47
``clk`` cycles after a ``pclk`` edge (steps of 7). Each reset is checked for a load accepted
beyond the limit before the end of the reset, for the loads in flight at its end, for a load
accepted beyond the limit within 10 ``pclk`` cycles of its end, for the loads in flight then
reaching 64, and for ``CTRL`` and ``WMARK`` reading their reset values.

=============================================  =========================  =========================
``signoff run --only lock,design,bench``       RTL of b8fd3c6             RTL with the fix
=============================================  =========================  =========================
``apb_reset`` run                              BENCH FAIL                 BENCH PASS
first reset, watermark 2                       5 loads accepted beyond    held
resets held (of 32)                            19                         32
other eleven runs                              pass                       pass
=============================================  =========================  =========================

The first lines of the failing run:

.. code-block:: text

   ERROR cycle 1378: 5 loads accepted and not retired with the watermark at 2
   ERROR cycle 4134: reset 0: 5 loads accepted beyond WMARK.LOADS 5 before the reset ended, the first 6.8 clk cycles after its first edge
   ERROR cycle 8966: reset 9: 22 loads accepted beyond CTRL.DSP_EN 0 before the reset ended, the first 4.8 clk cycles after its first edge

On the fixed RTL the reset values reach the dispatch port 16.0 ns after the end of each reset.
Run f05, ``signoff run signoff/vlu.toml --only lock,design,bench,mutants,coverage -j 5`` on the
fixed RTL, passed every group: bench 16 of 16, coverage 100% of lines and branches, mutants 29 of
30 and 19 of 20, with the twelve runs taking 3.0 s of simulation together. The survivors are the
two of f03. The draw now numbers the dispatch mutant 108 (107 before), since the new
synchronizer adds a place for a mutant.

``make prove-mutants`` and ``make prove-premise`` were run again on the fixed RTL. Every proof
passed and every variant that must fail failed, as at f04.

The new resets leave some things unchecked. ``REPLAY`` and ``CNT_EN`` are programmed at their
reset values, so a change to them during the reset would not show. Every reset lands its values
at the same 16.0 ns, so the 10-cycle limit is met at one delay only. The bench cannot see the
handshake's phase at each reset, and the 13 of 32 resets that failed on the old RTL are the only
sign that both phases were met.
