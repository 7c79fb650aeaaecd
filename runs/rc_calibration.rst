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

Attempt 2: a table fitted on the critical nets
----------------------------------------------

The second attempt fits the layer table only on the nets of the worst setup paths. With
``RC_PATH_NETS`` set, ``scripts/rc_correlate.tcl`` writes the data nets of the worst
``RC_PATH_NET_ENDPOINTS`` extracted paths (500 by default) and how many of those paths run
through each net. ``scripts/rc_calibrate.py --nets`` fits only the listed nets, ``--weight-by
paths`` weights each net by that count, and ``--estimate`` compares the totals of an
estimated SPEF with the extraction by group of nets. The figures below are on the r20 route
and its extraction, as in the first attempt:

.. code-block:: text

   RC_GROUTE_DB=build/vlu/7_groute.odb RC_SPEF=build/vlu/8_route.spef RC_TABLE=calibrated.csv \
       RC_PATH_NETS=path_nets.csv openroad -no_init -no_splash -exit scripts/rc_correlate.tcl
   python3 scripts/rc_calibrate.py build/vlu/9_final.def build/vlu/8_route.spef \
       flow/settings/layer_rc.csv --nets path_nets.csv --output layer_rc_critical.csv
   LAYER_RC_FILE=layer_rc_critical.csv RC_ESTIMATE_SPEF=critical.spef RC_GROUTE_DB=... \
       openroad -no_init -no_splash -exit scripts/rc_correlate.tcl
   python3 scripts/rc_calibrate.py ... --nets path_nets.csv --estimate critical.spef

The 500 worst paths run through 1,390 data nets. Only 373 of them have 5 um of wire or more,
and on their routed wire the calibrated table gives them 4,227 fF against 4,269 fF
extracted. Per micron of routed wire, then, the critical nets are within 1% of the average
net, and the fit moves the layers only a little:

=====  ==========  ==========  ==========  ==========
Layer  C calib.    C critical  R calib.    R critical
=====  ==========  ==========  ==========  ==========
M2     0.1875      0.1915      30.8        35.3
M3     0.1813      0.1789      31.9        31.7
M4     0.2227      0.2395      17.5        17.5
M5     0.1980      0.1824      17.4        18.2
M6     0.2212      0.2408      11.5        11.1
M7     0.1997      0.2262      10.8        11.2
=====  ==========  ==========  ==========  ==========

C is in fF/um and R in ohm/um. The tool's lines:

.. code-block:: text

   Wrote the 1390 data nets of the worst 500 paths to path_nets.csv
   Endpoints 100, estimated minus extracted slack: mean 61.2 ps, min -11.0, median 66.5, max 112.9, within 15 ps 7
   Mean estimated minus extracted data arrival -10.4 ps, required time 50.8 ps

   Estimate against extraction            Nets   C extr.    C est.  C diff  R extr.   R est.  R diff
   Signal nets                           74871    161808    177183   +9.5%    36122    34987   -3.1%
   Signal nets of 5.0 um or more         24409    148822    157213   +5.6%    29413    26661   -9.4%
   Listed nets                            1390      4418      4531   +2.6%      998      925   -7.4%

The critical-net table takes the mean gap from 66.8 ps to 61.2 ps. It raises the estimated
capacitance of all signal nets from 6.2% over the extraction (calibrated table, 171,855 fF)
to 9.5% (177,183 fF), that is by about 5,300 fF. On the nets of 5 um or more the
overestimate grows from 2.2% to 5.6%. The fit weighted by path count moves the layers by
a similar amount (2.4% more capacitance than extracted on the nets of 5 um or more, by the
fit on routed wire) and was not timed.

Attempt 3: resistance between driver and load
---------------------------------------------

With ``RC_STAGES`` set, ``scripts/rc_correlate.tcl`` reports the worst ``RC_STAGE_PATHS``
paths (20 by default) with both clock paths, once on the extraction and once on the estimate
through the same pins and edges. ``scripts/rc_stages.py`` splits each path's slack
difference into its terms. ``RC_GROUTE_LENGTHS`` writes the global route's wire by layer
and its vias, and ``RC_ESTIMATE_SPEF`` writes the estimated parasitics.

.. code-block:: text

   RC_STAGES=stages.rpt RC_GROUTE_LENGTHS=groute_lengths.txt RC_ESTIMATE_SPEF=estimate.spef \
       RC_GROUTE_DB=... openroad -no_init -no_splash -exit scripts/rc_correlate.tcl
   python3 scripts/rc_stages.py stages.rpt

On the calibrated table the mean terms of the worst 20 paths, estimated minus extracted, are
as follows (the slack difference is capture clock, CRPR and setup less launch clock, cell
and wire delay):

=====  ======  =======  ====  =====  ======  ======
Slack  Launch  Capture  CRPR  Setup  Cell    Wire
=====  ======  =======  ====  =====  ======  ======
+98.0  +42.0   +39.9    +3.2  0.0    -23.6   -73.5
=====  ======  =======  ====  =====  ======  ======

The clock is estimated about 40 ps late at both ends, which cancels within 1 ps, as the
first attempt read. Three quarters of the gap is wire delay. The 341 data stages of these
paths carry only 4.4% less load in the estimate (4,695 fF against 4,911 fF), yet their wire
delay sums to 2,591 ps against 4,061 ps extracted, a ratio of 1.57. The cause is
resistance, not capacitance:

- Over the signal nets of 5 um or more, the estimate gives 12.0% less resistance than the
  extraction and 2.2% more capacitance.
- Detailed routing makes 774,374 vias on these nets where the global route has 364,680, and
  at 17.2 ohm a via they carry about half of the extracted resistance of the critical nets.
- Global route's layer assignment is not the cause. It puts 50% of the signal wire on M2 and
  M3 against 40% after detailed routing, which raises the estimate's resistance.
- Summing the resistors from driver to load in both SPEF files for the 108 nets of these
  stages gives 59.4 kohm estimated against 77.8 kohm extracted, with the load's Elmore delay
  1.69 times larger extracted. The detailed route's resistance lies more between the driver
  and the far loads, and its capacitance further downstream.

Three corrections were built from this and measured:

- Global-route resistance (``rc_calibrate.py --groute-lengths``). The layer resistances are
  fitted against the global route's own wire per layer, with its vias charged at the
  platform's 17.2 ohm, so that the layers take on the vias that only detailed routing
  makes. Capacitance keeps the calibrated values. M2 to M4 and M6 rise by 21% to 23%, M5
  by 4%, and M7 falls by 16%.
- Via resistance (``RC_VIA_SCALE=2.12`` in ``rc_correlate.tcl``). The calibrated table with
  the platform's via resistances scaled by the ratio of detailed to global vias. The flow
  cannot use this without a change to flow/platform.tcl, which reads only layer rows.
- Path resistance (``--groute-lengths --resistance-factor 1.39``). The global-route table
  with its layer resistances scaled by the ratio of extracted to estimated wire delay that
  ``rc_stages.py`` reported for it on the worst 20 paths.

=========================  =====  ======  =====  ======  =========  ======  ======  ======
Layer RC                   Mean   Median  Min    Max     Within 15  Arr.    Req.    R, 5 um
=========================  =====  ======  =====  ======  =========  ======  ======  ======
Calibrated                 +66.8  +72.2   +2.0   +124.9  5          -25.4   +41.4   -12.0%
Critical nets (attempt 2)  +61.2  +66.5   -11.0  +112.9  7          -10.4   +50.8   -9.4%
Global-route resistance    +60.0  +66.5   -3.6   +105.9  6          -10.7   +49.3   0.0%
Via resistance x2.12       +52.3  +54.0   -16.0  +104.1  8          +1.4    +53.7   +20.2%
Path resistance x1.39      +21.4  +27.5   -33.2  +73.9   29         +39.8   +61.3   +27.7%
=========================  =====  ======  =====  ======  =========  ======  ======  ======

Slack figures are in ps on the 100 worst endpoints. The last column is the estimated
resistance of the signal nets of 5 um or more against the extraction. Their capacitance
stays between +2.2% and +2.5% in every row but the critical-net table's.

On the worst 20 paths the terms move as follows:

=========================  =====  ======  =======  ====  =====  =====  =========
Layer RC                   Slack  Launch  Capture  CRPR  Cell   Wire   Wire ratio
=========================  =====  ======  =======  ====  =====  =====  =========
Calibrated                 +98.0  +42.0   +39.9    +3.2  -23.6  -73.5  1.57
Global-route resistance    +79.4  +50.3   +44.1    +3.4  -25.2  -57.0  1.39
Via resistance x2.12       +76.2  +52.4   +48.7    +3.7  -27.7  -48.6  1.31
Path resistance x1.39      +49.5  +54.6   +60.0    +4.3  -28.1  -11.8  1.06
=========================  =====  ======  =======  ====  =====  =====  =========

Matching the total resistance (global-route resistance) closes only 7 ps, because the
estimate's trees place the resistance differently, as shown above. Only the path factor
brings the wire delay of the worst paths near the extraction, at the cost of 28% more
resistance than extracted on every signal net and 44% more on the clock nets. What is left
then is cell delay, about 28 ps a path, on stages whose detailed route is longer than the
global route. For example net ``_030327_``, driven by a NOR2x1, carries 24.0 fF extracted
against 14.3 fF estimated, and its driver is 37 ps slower. Such detours are scattered, so a
layer table cannot follow them. Note also that the worst endpoints are chosen by their
extracted slack, so they are the ones whose routes came out heavier than estimated, and
even an unbiased estimate reads optimistic on them. The clock, which cancelled with the
calibrated table, reads 5 to 10 ps optimistic with the heavier resistances.

The tool's lines of the path-resistance run:

.. code-block:: text

   Layer R of the table scaled by 1.39 after the fit, which the totals above leave out
   R fitted on the global route: wire 830046 um (detailed 735002 um), vias 364680 (detailed 774374) at 17.2 ohm
   Endpoints 100, estimated minus extracted slack: mean 21.4 ps, min -33.2, median 27.5, max 73.9, within 15 ps 29
   Mean estimated minus extracted data arrival 39.8 ps, required time 61.3 ps
   Wire delay of the data stages: extracted 4060.6 ps, estimated 3824.4 ps (ratio 1.06)

Recommendation
--------------

None of the tables meets the 15 ps agreement. The best figure is a mean of +21.4 ps (median
+27.5 ps, maximum +73.9 ps) with the path-resistance table. Its factor was taken from the
same worst paths that judge it, and it overstates the resistance of every other net by about
30%, which would make the repair at global route size and buffer nets that are not critical
in an area that already reached 65% of the core on r25. The global-route resistance table is
recommended for the flow instead. It fits the wire that the estimate actually sees, brings
the total resistance and capacitance of the signal nets within 0.1% and 2.4% of the
extraction, and reduces the gap to +60.0 ps mean and +105.9 ps at most. The remaining
optimism stays with the setup margin at global route, which must then cover about 60 ps
rather than the 50 ps that route.tcl now gives. The cause that remains is the placement of
resistance and the detours of individual nets in the detailed route, which no per-layer
table expresses.

Not checked: a route made with any of the new tables, the fast corner and hold, other
values of the path factor, the weighted critical-net table in ``rc_correlate.tcl``, and
the global-route adjustments of runs after r20. The stage comparison covers 20 paths, and
the path resistances and Elmore delays above come from the two SPEF files, outside the
project's scripts. Every new check of the three scripts was run once on a bad input and
stopped with its message (for example ``rc_calibrate: 24118 routed signal nets have no
global route in groute_partial.txt``, ``rc_correlate: only 30404 paths for RC_PATH_NETS``
and ``rc_stages: ...: the estimated path runs through other pins``), except the check for a
path pin without an edge in ``rc_correlate.tcl``, for which no bad input was made. With the
new options unset, ``rc_calibrate.py`` writes the same table as flow/settings/layer_rc.csv
and ``rc_correlate.tcl`` gives the same +66.8 ps as before.
