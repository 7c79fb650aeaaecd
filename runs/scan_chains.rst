Scan chains and the shift simulation
====================================

Run r09 stitched the scan chains of r07's placed database (commit c67aa01) with
``make scan`` (``flow/scan.tcl``, 28.5 s) and shifted a pattern through every
chain with ``make check-scan`` (``scripts/scan_shift_sim``). Neither is part of
CI yet, and no later stage reads ``5_scan.odb``.

The stitching traces each flop's clock pin back through the clock gates to a
clock port: 13,730 flops are on ``clk`` and 312 on ``pclk``. Each clock's flops
are split by height into bands of equal count, and each chain runs east along
the lower half of its band and back west along the upper half, so that both ends
lie near the scan pins on the west edge. Each SI takes the previous flop's QN,
so the chain inverts at every stage. ``scan_in[k]`` feeds a new BUFx2 at its
pin, and the last QN drives the ``scan_out[k]`` port buffer in place of the
RTL's tie-low (17 buffers added and legalized, largest move 0.7 um, 17 idle ties
removed). No chain ends on a synchronizer's first stage.

=======  =====  =================  ======================
Chain    Clock  Flops              Wire estimate (um)
=======  =====  =================  ======================
0 to 15  clk    858 or 859 each    1,784 to 2,036 each
16       pclk   312                892
=======  =====  =================  ======================

The shift simulation writes the netlist from the database, builds the cell
models at run time from the slow-corner Liberty (the clock gate has a
hand-written model in tests/scan/, the macros use model/fakeregfile_64x64.sv),
resets, sets ``scan_en``, and shifts a different pseudo-random stream into each
chain, checking each ``scan_out`` against its input delayed by the chain length
and complemented on chains of odd length. It took 3 min 19 s, of which 147 s is
the Verilator build.

.. code-block:: text

   chain 0: 858 flops, 885 bits checked, 0 wrong
   chain 16: 312 flops, 1431 bits checked, 0 wrong
   SCAN SHIFT PASS

On a copy of the netlist in which one flop of chain 5 takes its own QN as SI,
the same script fails:

.. code-block:: text

   chain 5: 858 flops, 885 bits checked, 445 wrong
   SHIFT CHECK ERRORS 445
   SCAN SHIFT FAIL

An earlier version of the testbench passed that broken copy, because it set
its expected values once at time zero and compared nothing. It now counts the
bits that it compares and fails any chain compared fewer times than expected.

Not checked: shift-mode setup and hold on the new scan paths, and a chain that
mixes the two clocks (the simulation runs both clocks in phase, so only the
clock tracing in the stitching script guards against it).
