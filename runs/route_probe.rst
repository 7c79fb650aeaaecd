Global route probe
==================

The placed database of run r05 (commit 3e11db1) was routed globally in a
scratch session, to see whether the placement needs routability-driven global
placement. The routing layers were M2 to M7, clocks from M4, with the
platform's adjustment of 0.25 on every layer and five extra congestion rounds,
the same settings as the probe in the record "First placement".

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              515341        306271           59.43%             2 /  0 /  6
   M3              741623        387963           52.31%             0 /  2 /  4
   M4              572135        277487           48.50%             3 /  0 / 12
   M5              576813        139940           24.26%             0 /  1 /  2
   M6              397079        151775           38.22%             1 /  0 /  9
   M7              422209         20484            4.85%             0 /  1 /  1
   Total          3225200       1283920           39.81%             6 /  4 / 34
   [INFO GRT-0018] Total wirelength: 893269 um

The 34 overflows lie in 19 routing cells, 13 of them between x = 120 and 140 um
and y = 80 and 100 um, below replay pair 1. M7 carries under 5% of its
capacity.

===========================  ==========================  ================
Figure                       First netlist, 8 lanes      r05, 4 lanes
===========================  ==========================  ================
Placement                    plain, density 0.62         the flow's
Total overflow               5,714                       34
Runtime                      451 s                       79 s
===========================  ==========================  ================

Routability-driven placement therefore stays off. The probe had no clock tree
and no detailed route, so it gives no DRC count.
