Netlist names and the second pass to the clock tree
===================================================

Run r13 ran the function and logic checks of the sign-off command on r10's clock tree
database (commit ffdcb2f), in a scratch configuration that pointed at it, while routing was
being prepared. size, structure, equiv and crossings passed. Two checks failed on the netlist
itself, not on the layout:

.. code-block:: text

   ERROR gatesim      0 of 2 items passed, 65 s
           error synth/build: the synth netlist lacks the RTL's ports scan_in, scan_out, dsp_base, dsp_stride, dsp_mask and 12 more
   FAIL  rtl          3 of 6 items passed, 795 s
           fail outputs: 48 of 660 outputs differ from the RTL: vrf_wr_be[10], vrf_wr_be[11], ...
           note: 1017 registers of the RTL have no partner: u_merge.outstanding[63][4], ...
           note: 338 registers of the final netlist have no partner: u_merge.outstanding[0][0], ...

Synthesis split every port into single bits (``splitnets -ports``), so the netlist had no bus
ports for the testbench to bind. And Yosys's memory passes turned arrays that the RTL reads
whole, such as the merge unit's 64 outstanding counts and the replay banks' MSHR fields, into
one wide word, so their flops were named ``outstanding[0][0]`` to ``outstanding[0][319]``
instead of by word and bit. The comparison found no partners for them, treated them as free,
and so saw differing outputs and registers downstream.

Commit 856735e maps register arrays to flops right after ``proc`` and keeps the ports as
buses. On the new netlist, floorplanned only, gatesim passed 24 of 24 items, and rtl and
equiv passed (run r14, 6 minutes). The new netlist is 11,901 µm² against 12,217 µm², because
the arrays are no longer kept as wide words through the generic passes. Commit 99aba0c then
taught the scan stitching and the shift simulation the bus names of the scan ports.

Run r15 took the new netlist through the flow to global route with the replay pairs at W/4
and 3W/4 (commit 39a2462):

==================================  ==========================
Stage                               r15
==================================  ==========================
Floorplan, die                      196.128 by 124.200 µm
Placement, setup WNS at SS          +8.0 ps, TNS 0
Placement, cells, area              62,932 cells, 13,151 µm²
Scan shift simulation               passes on 16 + 1 chains
Clock tree, setup / hold            +1.6 ps / +2.7 ps
Clock tree, hold buffers            7,382
Clock tree, cells, area             73,659 cells, 14,239 µm²
Global route, first pass            no overflow
==================================  ==========================

Before the clock tree's repair, setup stood at -79 ps and hold at -62 ps. One merge bank's
clocks came out 33 ps ahead of their target, two others 15 to 19 ps behind it and two replay
write clocks 10 to 12 ps behind it, because no tree buffer within reach had the wanted
arrival. A scout run of the old netlist on the same floorplan needed 2,976 hold buffers and
left 7 overflows after five rip-up rounds. Why the new netlist needs 7,382 hold buffers was
not looked into.
