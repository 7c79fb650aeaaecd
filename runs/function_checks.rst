Function checks at commit c67aa01
=================================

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
none has a test yet:

- 9, 95: the reset value of a probe FIFO entry and of a request-queue record.
  Both are written before they are read.
- 23: the value that a core reset writes into the merge buffer's per-slot
  counts. Every allocation writes the count before the slot is used.
- 107: the reset of ``alloc_valid`` in dispatch. An allocation in the reset
  cycle reaches merge and retire while they are in reset too.
- 109: the capture enable of the replay-occupancy field of the status
  snapshot. A snapshot then takes that field one or more cycles late, which
  only a read timed to the snapshot's clk cycle could see.
