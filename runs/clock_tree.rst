Clock tree
==========

Run r10 is the first clock tree stage of the flow (``make cts``, ``flow/cts.tcl``), on the
scan-stitched placement of commit 525e7d9, with the flow scripts of the commit that adds this
record. Setup was repaired at SS and hold at FF in one
session with both corners loaded, on placement parasitics with the clock wires at M5's RC.

What the stock tree gave
------------------------

A first session built the tree with ``clock_tree_synthesis`` alone (BUFx12 root, BUFx4 to
BUFx12, sink clustering) and the macros' clock pins taken off the net. The registers arrived
between 308 and 445 ps at SS, and the 60 clock gates sat on a tree of their own at 166 to
344 ps, as the tree builder files them with the macros. Hanging each macro on the nearest tree
buffer left them 4 to 140 ps late, because a macro clock pin is 25 fF.

.. code-block:: text

   Clock clk                         (stock tree, no repair)
    308.14  445.06 latency
            136.92 skew
   worst slack max -45.1     worst slack min -69.0

The worst setup paths then ran from the replay banks' ready flops on late leaves (437 ps) into
the age matrix behind its clock gate (321 ps), and from the fill notice copies into the replay
macros' read address. With the replay read clock 40 ps ahead of the mean, that second path
missed by 117 ps before repair: 1,170 ps of compare, ready and select logic between a launch
at 429 ps and a capture at 316 ps.

What the stage does
-------------------

* Each clock gate is moved along the tree, four rounds at most, until its registers' mean
  arrival is within 10 ps of the ungated registers' (396.1 ps). 45, 20, 5 and 7 gates moved.
* Each macro clock pin gets its own BUFx12 3 µm outside it, fed from the tree buffer whose
  arrival puts it at its target, and corrected four rounds from the arrival it then shows.
* The merge macros' clocks and the replay macros' write clocks lead the register mean by 40 ps
  (R11). The replay macros' read clocks lag it by 40 ps, so that the wakeup loop keeps the
  time it had at placement. doc/specification.rst gives the new budgets.

.. code-block:: text

   Register mean arrival of clk 399.1 ps
   Macro clock u_merge.g_bank\[0\].u_sram.u_macro      rclk  360.7 ps, -38.4 ps from the mean
   Macro clock u_merge.g_bank\[6\].u_sram.u_macro      wclk  333.4 ps, -65.7 ps from the mean
   Macro clock u_replay.g_bank\[0\].u_sram_lo.u_macro  wclk  384.2 ps, -14.9 ps from the mean
   Macro clock u_replay.g_bank\[1\].u_sram_lo.u_macro  rclk  444.7 ps, +45.5 ps from the mean

Eighteen of the 24 macro pins landed within 8 ps of their targets. Three replay write clocks
lead by only 15 to 19 ps and one merge write clock by 66 ps, because no tree buffer within
reach had the arrival wanted. Twelve gated groups sit 20 to 52 ps from the target for the same
reason, and the two age matrices (2,071 and 2,074 registers) spread over 57 ps inside their
own subtrees.

Results
-------

=====================================  ==================  ===================
Figure                                 stock tree (probe)  r10, after repair
=====================================  ==================  ===================
Setup WNS at SS                        -45.1 ps            +1.5 ps
Hold WNS at FF                         -69.0 ps            +2.3 ps
Setup endpoints failing before repair  2,612               681
Hold buffers inserted                  not run             7,950
Standard cells (taps excluded)         66,328 placed       77,091
Utilization                            57% placed          62%
SLVT share                             5.0%                4.7%
Run time, 8 threads                    -                   845 s
=====================================  ==================  ===================

The hold buffers are more than R11's 3,400 to 5,100 for the macro inputs, but few of them
serve the macros. Following each buffer to the pin it finally drives gave 3,869 at scan inputs
(SI) of the stitched chains, whose neighbours can sit on different leaves and gated groups,
3,045 at gate inputs, 883 at flop data inputs and about 150 at macro inputs. By location,
about half of all the hold buffers sat in the 12 µm rows along the north and south edges,
where the input ports are. The 40 ps macro lead keeps the macro inputs nearly free of them. The hold margin in the flow is 5 ps, and the hold WNS of +2.3 ps is
after legalization.

Not checked here: the port registers' spread about the mean at each corner, the clock slew
limit and shift-mode timing, which the sign-off run measures.
