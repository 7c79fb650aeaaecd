First placement
===============

The first placement ran on the RTL as it first landed: 79,660 cells after
synthesis, of them 8,030 buffers from ABC, 15,311 flops and 64 clock gates, in
13,888 um2 with the 12 macros. The core came out at 206.5 by 129.3 um. Global
placement was timing-driven with one net reweight at an overflow of 0.49, and
routability-driven.

.. code-block:: text

   [INFO GPL-1003] Routability mode iteration count: 549
   [INFO GPL-1005] Routability final weighted congestion: 1.4031
   [INFO GPL-1012] Total routability artificial inflation: 1443.89 (+10.55%)
   [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)

Diagnosis
---------

The routability loop ran seven rounds (weighted congestion 1.50, 1.39, 1.40,
1.38, 1.39, 1.40, 1.41), reverting to its snapshot at an overflow of about 0.6
each time, and gave up above its target of 1.01. It took most of the stage's
15 minutes. Because every round restarted above 0.49, the timing reweight never
ran, so the placement was not timing-driven at all.

The worst path, from ``u_replay.fill_mshr[2]`` to
``u_replay.g_bank[1].in_flight[29]``, spent about 900 ps of its 1,592 ps in
two chains of six BUFx2 cells, each driving ten loads. ABC builds these chains
on wide fanouts, and repair_design keeps them.

The stage then stopped in its own path-group report (a lookup of an instance by
its unescaped name), and since the database was written after the reports,
the placement was lost.

A global route of a plain placement of the same netlist at a density of 0.62
(five congestion rounds, 451 s) left an overflow of 5,714, almost all on the
horizontal layers M2 (1,435), M4 (2,909) and M6 (1,140). Of the 3,109
overflowed routing cells, 2,760 lie in the column from x = 63 to 84 um, where
replay pair 0 stands above merge pair 1 and both block M1 to M4.

Fix
---

- The single timing reweight moved to an overflow of 0.64, ahead of any
  snapshot. Its repairs are kept, which also rebuilds ABC's chains.
- Routability-driven placement is off. Congestion is left to the routing stage,
  with the figures above.
- The database is written before the reports, and the report looks cells up
  through the timer.

Results
-------

===============================  ============  ====================
Figure                           This run      Next run
===============================  ============  ====================
RTL cells after synthesis        79,660        65,611 (RTL update)
Setup WNS at SS                  -407.1 ps     -354.1 ps
Setup TNS                        -83,760 ps    -38,488 ps
Hold WNS, ideal clocks           21.2 ps      23.7 ps
Cell area, 58% of the core       15,589 um2    13,393 um2
SLVT share                       11.5%         5.1%
===============================  ============  ====================

The RTL changed between the two runs, so the timing figures are not a clean
comparison of the fix. Routing, clock tree and hold repair were not run.
