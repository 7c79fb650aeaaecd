Global route and the replay pairs
=================================

Run r11 routed the clock tree database of r10 globally, to judge it before detailed routing.
The first attempt (``flow/groute.tcl`` with 100 rip-up rounds) ran for 25 minutes without
finishing: each round took about a minute, and the router kept dropping the clock nets'
non-default rules to make room. A session with one round showed why.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              532868        382648           71.81%            10 /  0 / 23380
   M3              765098        411963           53.84%             1 /  8 / 71
   M4              590057        365772           61.99%            10 /  0 / 21633
   M5              594808        158038           26.57%             1 /  6 / 44
   M6              408240        225686           55.28%             8 /  0 / 4930
   M7              433686         20662            4.76%             1 /  2 / 38
   Total          3324757       1564769           47.06%            31 / 16 / 50096

Almost all of the overflow was horizontal, and it lay in two columns of the core, x 60 to 80
and x 120 to 140 µm, from the merge row up to the north edge. Each column held a replay pair
above a merge pair. The macros block M1 to M4, so a horizontal wire across a pair has only
M6 over it, with a capacity of 6 in each routing cell there, and the wires that cross either
row of a column crowd into the 30 µm channel between them. The congestion report named the
age-matrix nets of the replay select and the crossbar's bank nets among the overflowing
ones. The vertical layers M5 and M7 stayed under 27% and 5% used.

Neither more capacity on the upper layers (adjustments of 0.10 on M4 and M5 and 0.05 on M6
and M7) nor the CUGR router (75,000 of wire overflow) cured it, so the cause is the floorplan.
Run r12 moved the replay pairs from 0.35 W and 0.65 W to W/4 and 3W/4, between the merge
pairs, and placed the design again with no other change. Both placements were then routed
globally with the new adjustments and one rip-up round:

=======================================  ===================  ===================
Figure                                   replay pairs 0.35 W  replay pairs W/4
                                         and 0.65 W (r07)     and 3W/4 (r12)
=======================================  ===================  ===================
Overflow after one round, placed design  26,766               1,865
Setup WNS at SS after placement          -1.8 ps              +2.6 ps
Cell area after placement                13,459 µm²           13,448 µm²
=======================================  ===================  ===================

The overflow left in r12 lies beside the replay pairs at the north edge (x 40 to 60 and 140
to 160 µm). The response pins moved with the pairs, so none lies above a replay pair, and the
floorplan check passes. Design review item R15 records the change.
