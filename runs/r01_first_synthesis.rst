First synthesis and the lane count
==================================

The first synthesis of the full-size RTL (commit 8ff67a8) sets ``LANES``. The
flow's synthesis script (``flow/synth.tcl``) was run three times with
``read_slang -G LANES=N``, at the slow corner, LVT and SLVT, with no other change.
The logic cells are the mapped cells less buffers and ties, which is the size that
the specification compares with its planned 50,000.

=======  ===========  ===========  ======  ===========  ==============================
LANES    logic cells  all cells    flops   clock gates  area, cells and macros (um2)
=======  ===========  ===========  ======  ===========  ==============================
4        59,484       65,599       14,027  60           12,043
6        64,042       71,056       14,686  62           12,786
8        67,820       75,463       15,311  64           13,426
=======  ===========  ===========  ======  ===========  ==============================

Every count is above the plan's 50,000, because every register carries a
synchronous reset (about 14,000 gates on the data registers alone), the slot
table holds 1,472 flops that the plan's size table did not count, and the replay
queue's age matrices and select need about 5,000 flops and 12,000 cells. The lane
count moves the size by about 2,100 cells a lane, so ``LANES = 4`` comes nearest
to the plan and is the top's default from this commit on. Sustained hit throughput
stays at one group a cycle, since an aligned 64-bit load becomes two groups of
four elements, and the gather rate halves.

At ``LANES = 4`` the synthesized area is 9,291 um2 of cells and 2,752 um2 of
macros (12 x 229.3 um2), so 52% starting utilization gives a core of about
23,160 um2, or about 192 um by 120 um at 1.6:1.

Not checked in this run: timing (the placement run records it), and the counts at
``LANES`` 5 and 7, which fall between their neighbours.
