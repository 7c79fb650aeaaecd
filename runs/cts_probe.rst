Clock tree probe
================

Run r08 built a stock clock tree on r07's placed database (commit c67aa01) in a
scratch session, to size the clock work ahead. It is not part of the flow. The
session read ``constraints/vlu_func.sdc``, set the clock wire RC to M5's and the
signal RC to M3's, and ran ``clock_tree_synthesis`` with a BUFx12 root and
BUFx4, BUFx8 and BUFx12 buffers, sink clustering on, in 43 s. It then read the
SDC again with ``clock_tree_built`` set, propagated the clocks, legalized, and
timed with placement parasitics. No timing repair followed.

.. code-block:: text

   Clock clk
    506.61 source latency u_replay.g_bank[1].ready[30]$_SDFF_PN0_/CLK ^
   -166.45 target latency u_replay.g_bank[0].u_age_gate.u_icg/CLK ^
    35.00 clock uncertainty
   --------------
    375.17 setup skew

   worst slack max -131.3
   worst slack min -115.9
   tns max -75764.8

The tree reached the registers up to 507 ps after the clock port, while the
clock gates' own clock pins sat 166 ps after it, so the worst skew was between
a gate and the registers around it. The same probe at the pclk tree gave 50 ps
of skew. The macros were left on the stock tree, not 40 ps ahead of the
registers as the plan asks.

What follows for the clock tree stage: balance the gated branches against the
register tree (or build the gates' branches by hand), hang the macros' clock
pins on the register tree about 40 ps early, re-read the SDC once the tree is
built, and repair setup and then hold at the fast corner. None of that was run
here, and nothing was routed.
