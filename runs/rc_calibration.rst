Layer RC calibration
====================

The flow's repairs before routing size every path on wire parasitics that it estimates from
the platform's layer RC. On the first full pass, setup at SS read -47.6 ps at global route
(r19) and -148.6 ps after extraction of the detailed route (r21), so every repair had sized
the wakeup loop, the ready update and the extract network for wires lighter than they are.
This record fits the layer RC to the extraction of the r20 route and shows how far the
estimate then agrees with the extracted timing.

Fit
---

``scripts/rc_calibrate.py`` reads each signal net's routed wire length by layer and its via
count from the final DEF, and its total capacitance (ground and coupling) and summed
resistance from the SPEF of the same route. It fits one capacitance and one resistance a
micron per layer, with a resistance per via, by non-negative least squares over every net
with at least 5 um of wire. The flow's estimate has no capacitance per via, so the layer
values take it on. The signal and clock ``set_wire_rc`` rows, which the placement estimate
uses, are the layer values weighted by each layer's share of routed signal and clock wire.
The result is flow/settings/layer_rc.csv, which flow/platform.tcl reads in place of the
platform's table:

.. code-block:: text

   python3 scripts/rc_calibrate.py build/vlu/9_final.def build/vlu/8_route.spef \
       PLATFORM_TABLE.csv --output flow/settings/layer_rc.csv

On the r20 route (24,409 signal nets with 5 um of wire or more):

.. code-block:: text

   Layer   Wire (um)  Share   C flow    C fit  Ratio   R flow    R fit  Ratio
   M2         103959  0.141   0.1845   0.1875   1.02     46.2     30.8   0.67
   M3         193565  0.263   0.1540   0.1813   1.18     36.3     31.9   0.88
   M4         208692  0.284   0.1894   0.2227   1.18     20.3     17.5   0.86
   M5          83665  0.114   0.1716   0.1980   1.15     19.3     17.4   0.90
   M6         134097  0.182   0.1761   0.2212   1.26     11.9     11.5   0.97
   M7          11025  0.015   0.1470   0.1997   1.36     12.5     10.8   0.86
   via        774374                                     17.2     17.1

   C in fF/um, R in ohm/um, via R in ohm each
   Total C extracted 148822 fF, flow table 128116 fF (1.162x), fit 149489 fF
   Per-net C error of the fit (rms, relative): 0.146
   Signal wire RC: R 22.0 ohm/um, C 0.2034 fF/um
   Clock wire RC: R 25.0 ohm/um, C 0.1967 fF/um

On the same wires the platform's table gives 16% less capacitance than the extraction, and
36% less on M7. The fitted per-via resistance, 17.1 ohm, matches the platform's 17.2 ohm for
V1 to V3, which the flow keeps. No signal wire runs on M1, so M1 keeps the platform's values.
The late kit update scales this table (see doc/specification.rst, Kit update).

Agreement
---------

``scripts/rc_netcap.tcl`` routes the r20 database globally again, estimates its parasitics
from that route with the calibrated table, and writes every net's estimated wire
capacitance. Against the SPEF, the sum over the signal nets agrees within 1% (149,855 fF
estimated, 148,822 fF extracted, nets of 5 um or more), and by dominant layer within 10%.
Clock nets read 21% lighter extracted than estimated (6,441 fF against 8,125 fF), since the
router gives them double spacing, which the estimate does not model.

``scripts/rc_correlate.tcl`` compares slack on the 100 worst setup endpoints of the
extraction with the slack that a global route of the same database estimates, with the
global-route adjustments that the r20 route followed:

=========================  ==========  ==========  ======  ===============  ===============
Layer RC                   Mean (ps)   Median      Max     Arrival (mean)   Required (mean)
=========================  ==========  ==========  ======  ===============  ===============
Platform table             +116.1      +118.7      +174.1  -93.0            +23.1
Calibrated table           +66.8       +72.1       +124.9  -25.4            +41.4
=========================  ==========  ==========  ======  ===============  ===============

Each figure is the estimated minus the extracted value, so a positive slack difference means
that the estimate is optimistic. Five endpoints of the 100 agree within 15 ps with the
calibrated table, none with the platform's. By endpoint class, the calibrated estimate is
optimistic by 40 ps on ``ext_lane_data``, 55 ps on the age matrix (``older_than``), 63 ps on
the replay macros' ``raddr_in``, 66 ps on ``replay_entry`` and 103 to 113 ps on the bank
flops ``in_flight`` and ``ready``.

The calibration removed about 50 ps of the 116 ps, but the target of about 15 ps is not met.
The nets of the worst paths lie in the replay band, the densest part of the north half, and
carry 10% to 19% more capacitance than the layer averages give them (for example
``u_replay.bank_read_index[1]``, 24.9 fF extracted against 21.0 fF estimated, and net
``net1548``, fan-out 46, 31.8 fF against 27.6 fF). The launch and capture clocks are both
estimated about 40 ps late, which cancels in the slack. A layer table cannot express local
density, so the flow repairs before routing with a setup margin, and the post-route repair
works on the extraction itself.

Run r25 (commit b8472ea, the RTL and flow of r19 with the calibrated table, 15% slew and
10% capacitance margins in repair_design) went through global route. Every func-mode path
met there (worst 0.0 ps, from ``u_replay.fill_mshr`` to ``replay_entry``; the stage's own
report read -47.3 ps only because it timed ``scan_en`` paths, which neither sign-off mode
times). It inserted 3,963 hold buffers at the clock tree and 686 at global route, against
7,382 and 1,950 in r19, and its cell area reached 65% of the core. Given the estimate's
optimism above, a route of r25 would still miss, so r25 was not routed.

=================  ==========  ==========  ==========
Stage (r25)        Setup WNS   Hold WNS    Area
=================  ==========  ==========  ==========
Placement          +0.8 ps     +24.1 ps    13,373 um2
Clock tree         +3.4 ps     +0.7 ps     14,632 um2
Global route       0.0 ps      +2.5 ps     14,928 um2
=================  ==========  ==========  ==========

Not done: a density-dependent correction of the estimate, a separate table for the clock
nets, and the same comparison on a route made with the calibrated table (r25 onwards).
