Closure pass
============

Run r26 rebuilds the whole flow with the closure changes of this pass: the status snapshot fix
in the RTL, the calibrated layer RC (runs/rc_calibration.rst), 15% slew and 10% capacitance
margins in repair_design, the rebuilt power grid (runs/ir_drop.rst), scan chains stitched
again by clock leaf after the tree (runs/hold_buffers.rst), the leaf repair and port register
steering of the clock tree stage (runs/clock_tree.rst), write clocks leading by 80 ps,
global-route adjustments of 0.50, 0.40 and 0.25 on M2 to M4, and a 50 ps setup and 15 ps hold
margin in the global-route repairs. Its stages ran in a worktree at the commit named for
each stage in runs/runs.csv, into a build folder of their own.

Placement and clock tree
------------------------

=======================================  ===============  ===============  ===============
Figure                                   r19              r25              r26
=======================================  ===============  ===============  ===============
Placement setup WNS                      +8.0 ps          +0.8 ps          -42.0 ps
Clock tree setup WNS after repair        +1.6 ps          +3.4 ps          -80.9 ps
Hold buffers at the clock tree stage     7,382            3,963            1,385
Port registers of clk from the mean      -43.8 to +47.4   not read         -18.6 to +34.3
Cell area after the clock tree           62%              64%              62%
=======================================  ===============  ===============  ===============

The hold buffers at the clock tree stage fell to 1,385, a fifth of r19's, from the scan
restitching and the calibrated clock estimates. The port registers of ``clk`` lie within
-18.6 to +34.3 ps of the mean at this stage, inside the 45 ps aimed at.

Every setup miss of r26 after the clock tree starts at ``l1_req_ready`` and ends at the probe
queue (``u_probe.queue_record``, 44 endpoints, -80.9 ps). In r26's placement the 213 record
flops lay anywhere from x 2 to 185 um and y 13 to 120 um, and the worst path ran from the pin
at (62.6, 123.8) down to (11.0, 78.6), across to (149.3, 4.0) and up to (168.0, 86.4):

.. code-block:: text

   l1_req_ready (in)                        input external delay 810.0
   wire5025/Y (BUFx16f_ASAP7_75t_SL)     45.4 fF     32.3  1463.8
   place1007/Y (BUFx24_ASAP7_75t_SL)     20.9 fF    151.6  1615.4
   u_probe.queue_record[0][48]/D                            1666.0
   slack (VIOLATED)                                          -80.9

The placer had no reason to keep the queue together, since its records load from the
dispatch side and drive the L1 request pins. flow/place_guides.tcl now puts the 240
``u_probe.queue_*`` cells into a 16 by 12 um region beside the pins. The placer keeps other
cells out of a region, so the box is small. Placed again on r26's power grid database with
the guide (r31), the design met with +1.5 ps and no failing endpoint, against -42.0 ps. After
r31's clock tree stage the only setup miss left was -3.1 ps from ``u_probe.read_pointer`` to
``ext_lane_data``, with 1,840 hold buffers and the port registers of ``clk`` from -21.5 to
+32.1 ps about the mean. r31's placement came from the same commands as commit 485b3d7 in a
scratch session, before the guide's comments were written, and the build folder took it
as its placement stage.

Global route
------------

r26's global-route stage (commit 81c71a3) ran its first repairs with the 50 ps setup margin
and inserted 1,274 hold buffers for the 15 ps hold margin, but its last repair_design stopped
on ``[ERROR GRT-0232] Routing congestion too high`` during the incremental route, after 73
minutes. Its adjustments of 0.50, 0.40 and 0.25 on M2 to M4 had taken too much of the lower
layers. Run r34 routed r31's clock tree database globally three times, with nothing else
changed, to judge the adjustments by the first route's overflow:

==========================================  ==========  ======  ======  ======  ======  =====
Adjustments M2, M3, M4, M5, M6, M7          Overflow    M2      M4      M6      M7 use  Time
==========================================  ==========  ======  ======  ======  ======  =====
0.25, 0.25, 0.10, 0.10, 0.05, 0.05 (r19)    32          2       5       23      5.3%    428 s
0.35, 0.30, 0.15, 0.10, 0.05, 0.05          57          2       9       42      7.1%    664 s
0.50, 0.40, 0.25, 0.15, 0.10, 0.05 (r26)    376         18      53      296     9.9%    1,091 s
==========================================  ==========  ======  ======  ======  ======  =====

The wires that leave M2 to M4 go to M6, not M7, and overflow there. The flow is back at r19's
adjustments. Moving wires up needs room on M6 first, which the grid's M6 straps (16% of its
tracks) and the replay band's density take.

With the probe queue guide, r31's global-route stage took the worst setup slack from
-221.5 ps to +48.6 ps in its first setup repair, with 2 endpoints left below the 50 ps
margin, then inserted 1,062 hold buffers. It still used the adjustments of r26.

Post-route repair trial
-----------------------

Run r32 tried the post-route repair (``make repair``, commit 7dc019f) on r20's route, with 4
threads. On the extraction at SS, TT and FF it inserted 1,081 buffers in 695 nets for slew
(74 violations left), repaired 459 setup endpoints and inserted 3,050 hold buffers for a
12 ps margin. Clearing the wires of every net beside a new, resized or moved cell then cleared
50,421 of the 77,000 nets, most of the design, so the trial was stopped before its route. A
post-route repair of this size is a full route again. The global-route repairs now keep a
15 ps hold margin and a 50 ps setup margin so that little is left for it. The stage no
longer clears the neighbours' nets. It pads every new and resized cell by one site on each
side while it legalizes them, so that the pins beside them keep an access point, and runs
``pin_access`` before the route, which names a pin without access in minutes rather than late
in the route's first iteration. Run r33 tried this version on r20's route: the repair again
changed 4,348 cells and 8,311 nets, and ``pin_access`` then passed with no DRT-1231, after
about 15 minutes. The detailed route nevertheless stopped 45 minutes into its first
iteration, at 80% with 42,190 violations, on the same pin as r22 and r23:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay.g_bank\[0\].g_select\[32\].older_than\[29\]$_SDFF_PN0_/SE does not have access point

That flop sits at (71.604, 69.930) among abutting cells and decaps. Its SE pin is on
``scan_en_bin_233``, a 43-pin net of the scan enable tree, which the repair's
``repair_design`` is likely to have buffered, so the net was cleared and had to reach the pin
again between the kept wires of its neighbours. A standalone ``pin_access`` looks at cells,
not at wires, so it cannot see this. Two fixes are open: keep the post-route repair off the
scan enable tree (its nets carry a constant in both sign-off modes, but they are still held
to the slew limit), or, on DRT-1231, clear the wires of every net that crosses the named
pin's cell before the next attempt. Each attempt costs about 45 minutes at 8 threads.

DRT-1231 without a repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r39 routed r20's database again in detail (6 threads) with nothing changed, after an
empty incremental global route for the guides. It stopped on the same pin, 52 minutes into
its first iteration at 80%:

.. code-block:: text

   Completing 80% with 401 violations.
   [ERROR DRT-1231] Pin u_replay.g_bank\[0\].g_select\[32\].older_than\[29\]$_SDFF_PN0_/SE does not have access point

So the repair is not the cause. The SE pin of SDFHx1 has an M2 rail 1.02 um long, which on
this flop runs from x 71.815 to 72.833 um. r20's route reaches it on M2 at y 70.155 um and
leaves a separate M2 piece from x 71.820 to 71.829 um. Its end at 71.820 um lies on the edge
of a router worker (7 global-route cells of 0.57 um, so x = 18 x 3.99 um). When a route
starts with wires in place, the router gives a worker every pin that one of the worker's own
wire ends touches, and then wants an access point of that pin inside the worker. This pin's
access points all lie right of the edge, so the worker on the left stops. The last pass of a
full route splits its wires at the same edges, so any later route on that database can meet
such a pin.

The post-route repair now clears, before its route, the wires of every net that has a wire
end on a worker edge (the first pass's offset and the next two, 0, -2 and -5 cells) inside
the box of one of its own pins. On r20 that is 175 nets, found in 101 seconds, among them
``scan_en_bin_233``. Run r40 repeated r39 with those nets cleared, at 10 threads. It ran through all
its iterations without DRT-1231 and ended with no violation:

=========  ===========  ==========
Iteration  Violations   Time
=========  ===========  ==========
0          2,115        33:54
1          553          35:57
2          495          12:38
3          2            10:18
4 to 6     0            3:27
=========  ===========  ==========

The detailed route took 1 hour 36 minutes at 10 threads, after 12 minutes of pin access and
track assignment, and 31.6 GB at its peak. A route over an existing route is therefore not
cheap here: its first two iterations visit the whole die. The retry loop on DRT-1231 stays as a
fallback.

Full pass from an empty build folder (r37, r38)
-----------------------------------------------

Run r37 started the whole flow from an empty build folder at commit 52e0617, with r19's
global-route adjustments and every closure change above, at 8 threads (14 for routing).
Synthesis to the clock tree gave exactly r31's figures: placement +1.5 ps, clock tree -3.1 ps
with 1,840 hold buffers, port registers of ``clk`` from -21.5 to +32.1 ps about the mean and a
worst register clock slew of 44.3 ps at SS, on placement parasitics.

Its global-route stage made the first repair as r31 did, from -246.8 ps to +50.2 ps with no
endpoint below the 50 ps margin, and inserted 1,057 hold buffers. After the second route, which
ran from scratch, the last ``repair_design`` stopped on ``[ERROR GRT-0232] Routing congestion
too high`` as r26's had. The first route had left 22 global-route cells one track over
capacity, around the probe FIFOs (x 41 to 57 um, y 95 to 113 um) and at (152, 108) um, and an
incremental route without ``-allow_congestion`` stops on any overflow that it cannot clear.

The stage now runs the hold repair inside an incremental route, so that only the nets of the
hold buffers and of moved cells are routed again and the nets that the setup repair sized keep
their routes, and every incremental route allows the first route's overflow (commit 70198c3).
Run r38 redid the stage in r37's build folder:

=========================================  ==============  ==============
Global-route stage                         r37             r38
=========================================  ==============  ==============
First setup repair (func, SS)              -246.8 to       -246.8 to
                                           +50.2 ps        +50.2 ps
Hold buffers, first pass                   1,057           1,057
Second route                               from scratch    incremental
Worst setup after it, scan enable free     -143.3 ps       -122.6 ps
Last setup repair (func)                   stopped         +2.6 to +40.3 ps
Hold buffers, last pass                    stopped         236
Final setup (func) and hold                none            +0.4 ps, +14.6 ps
Cells over capacity in the last route      none            0
Stage time                                 stopped         69 min
=========================================  ==============  ==============

The worst setup figures after the second route are read with the scan enable free, so they
include shift paths and are not those of the func mode; r37 gave no func figure at that point.
The last hold repair may use all setup slack (``-setup_margin 0``), which took the func slack
from +40.3 ps to +0.4 ps. The cell area is 14,969 um2, 65% of the core, with 4.8% SLVT.

Stage times of this pass, with other runs beside it on the machine:

==========  =========
Stage       Time
==========  =========
1_synth     193 s
2_floorplan 21 s
3_pdn       116 s
4_place     1,227 s
5_scan      42 s
6_cts       1,463 s
7_groute    4,114 s
==========  =========

r38's detailed route (``make route``, 14 threads) had finished two iterations when this record
was written:

=========  ===========  ==========
Iteration  Violations   Time
=========  ===========  ==========
0          51,427       44:16
1          18,475       48:06
=========  ===========  ==========

(These two counts were first recorded as 41,917 and 17,746, which were the router's progress
lines at 90% of each iteration, not its count at the iteration's end; corrected here.) The first
iteration left about as many violations as r20's (46,966), so the global-route
adjustments and padding of this pass have not made detailed routing cheaper, and the route
will take far longer than the 75 minutes aimed at. The stage asks the router for a violation
report after every iteration (``-drc_report_iter_step 1``). This version writes them with the
iteration appended to the name (``8_route_drc.rpt-1.rpt`` and so on), which the record above
missed; they are read in the next section.

Where r38's detailed route left its violations
==============================================

r38's route went on after the record above: iterations 2 to 8 left 17,088, 3,264, 1,602, 1,102,
714, 631 and 487 violations, at 41, 26, 10, 8.5 and about 7.5 minutes an iteration, and the
route was stopped with the session at about 3.5 hours, with no ``8_route.odb`` written. r20's
route of the first pass had gone from 46,966 through 14,024, 12,151, 1,252, 112 and 5 to 0 in
seven iterations; r38's fell as fast for three iterations and then stalled. Its
per-iteration reports were read with ``scripts/drc_bins.py``, which bins each
violation by the centre of its box into 10 um squares:

.. code-block:: text

   8_route_drc.rpt-1.rpt (after iteration 1; 729 of the entries are rechecks)
   18475 violations, 239 bins of 10 um
   layers: M2 6306, M3 4793, M4 4613, M5 795, V3 584, M1 551, V4 398, M6 286, V2 59, V5 58, V6 19, M7 13
   17 bins with at least 250, holding 47% of the violations:
     x   40.0 to   50.0, y   80.0 to   90.0: 1314
     x   50.0 to   60.0, y   80.0 to   90.0: 908
     x   30.0 to   40.0, y   70.0 to   80.0: 670
     x  180.0 to  190.0, y  110.0 to  120.0: 631
     x   30.0 to   40.0, y   80.0 to   90.0: 624
     x  170.0 to  180.0, y  110.0 to  120.0: 616
     ...

   8_route_drc.rpt-8.rpt (after iteration 8)
   487 violations, 13 bins of 10 um
   layers: M2 177, M4 121, M3 117, V3 26, M5 24, V4 11, V2 6, M6 3, M1 2
   5 bins with at least 20, holding 91% of the violations:
     x   40.0 to   50.0, y   80.0 to   90.0: 247
     x   40.0 to   50.0, y   90.0 to  100.0: 77
     x   40.0 to   50.0, y   70.0 to   80.0: 53
     x   30.0 to   40.0, y   80.0 to   90.0: 35
     x  180.0 to  190.0, y  110.0 to  120.0: 30

The violations are end-of-line keep-outs, shorts and spacing on M2 to M4 (95% of them), not
the M7 spots of r20's picture. After iteration 1, 13 of the 17 worst bins lie south and
south-west of replay bank 0's macro pair (x 30 to 70 um, y 60 to 100 um), three around replay
bank 1's (x 130 to 160 um, y 80 to 90 um) and two at the north-east corner, among the input
buffers and hold buffers of ``l1_rsp_data[511:256]``. The bank 1 bins cleared by iteration 5,
and the north-east corner kept 30 to 100 violations through iteration 8. From iteration 4 on,
two thirds of the rest lay in bank 0's bins, most of them in a column about 8 um wide, x 38
to 46 um and y 74 to 94 um, under the west edge of ``u_replay.g_bank[0].u_sram_lo`` (x
41.8 um, y 94.0 um). That edge carries all 208 signal pins of the macro on M4 at a 0.096 um
pitch, starting with the 64 ``rdata_out`` pins at its south end; the cells below it are the
bank's age matrix (``g_select``, ``older_than``) and its select tree. The nets named in the
last reports are the matrix's broadcast and select nets, with 5 to 44 sinks spread over 30 to
60 um, and ``rdata_out`` and ``wdata_in`` nets of the macro.

The global route's guides of the same database (``scripts/guide_dump.tcl``, then
``drc_bins.py --guides``) show what the global router let through those bins. Guide area
per bin area by layer, over the whole die and over the 17 bins, and its correlation with the
violation count per bin:

=====  =========  ===========  ===========
Layer  All bins   The 17 bins  Correlation
=====  =========  ===========  ===========
M2     8.92       13.83        0.48
M3     7.73       14.02        0.57
M4     5.25       10.64        0.62
M5     2.51       8.24         0.77
M6     2.65       6.09         0.52
M7     0.40       2.42         0.74
=====  =========  ===========  ===========

The global route's last report gave no overflow in these bins except nine cells at the macro's
south-west corner (x 41.6 to 45.0 um, y 93.5 to 103.7 um), so its model counts the tracks as
free. The bins hold 1.6 to 1.8 times the die's mean guide area on M2 and M3 and 3 to 6 times
on M5 and M7: many long nets run through the bank's matrix, and each of their pins there needs
a via stack down to M1 through M2 to M4 tracks that the global router does not reserve. This
is what its capacity adjustments stand for, and the flow's are uniform (0.25 on M2 and M3,
0.10 on M4 and M5).

r41 restarted the same detailed route on the same database at the same 14 threads, to give
the closure changes a routed database. Its counts repeat r38's exactly (51,427, 18,475,
17,088, 3,264, 1,602 and 1,102 after iterations 0 to 5), so the router repeats at a fixed
thread count; only the times differ, by up to a quarter, with the other runs on the machine.

Trial r42: global-route region adjustments in the violation bins
-----------------------------------------------------------------

r42 redid the global-route stage of r38's clock tree database (branch commit 30654dc, not on
main) with a further capacity adjustment of 0.25 on M2 to M5 in the 17 bins above, generated
by a branch version of ``scripts/drc_bins.py`` from r38's report after iteration 1, so that the global
router would move the through traffic out of them. It ran at 4 threads beside r41's detailed
route.

=================================  ==============  ==============
First global route                 r38             r42
=================================  ==============  ==============
Cells over capacity                38              640
Time to the end of the first route 356 s (14 thr.) 1,831 s (4 thr.)
=================================  ==============  ==============

The overflow lay in and around the adjusted bins (43 cells at x 40 to 50 um, y 100 to 110 um,
37 at x 50 to 60 um, y 60 to 70 um, and so on), so the neighbourhood had no room to take the
traffic either: the bank's area holds more wire than its tracks carry once the adjustment
counts the pins' share, and moving routes cannot cure that. The stage was stopped after the
first route. The demand has to fall where it arises, in the placement.

Trial r43: routability-driven placement
---------------------------------------

r43 redid placement from r37's power-grid database with ``global_placement -timing_driven
-routability_driven`` (branch commit 80f5972, not on main; one thread). The routability mode
inflated the cells by 7.1% (weighted congestion 1.18), and the placed setup slack came out
-4.7 ps against r37's +1.5 ps. To judge it before a clock tree, a scratch global route (the
flow's layers and adjustments, no repair) ran on both placements, and its guides were read as
above, in the 17 bins of r38's violations:

=====  ========================  ========================
Layer  r37 placement: all / 17   r43 placement: all / 17
=====  ========================  ========================
M2     8.00 / 12.10              8.03 / 12.04
M3     6.73 / 11.93              6.59 / 11.67
M4     4.26 / 8.65               4.29 / 8.43
M5     1.99 / 6.35               1.93 / 5.98
M7     0.30 / 1.57               0.27 / 1.42
=====  ========================  ========================

The placement-level route shows the same pattern as r38's (the 17 bins carry 3.2 times the
die's mean guide area on M5), so it serves to judge placements. The routability mode lowered
the bins' guide area by 1 to 10% only, and the ten bins with the most guide area on M2 to M5
were the same bank 0 and bank 1 bins in both (47.4 against 48.2 at the worst, median 21.1
against 21.2). Its estimate sees wire density from net boxes, and the long nets through the
bank are not moved by inflating the cells under them. It stays off.

Trial r44: rows cut under the replay macros' pin edges
------------------------------------------------------

The demand in the column comes from two sources that meet there: the wires of the macro's
pins, which leave its pin edge on M4 and turn south, and the pins of the cells below, each of
which takes a via stack. The first cannot move; the second can. r44 cuts the rows in a box
8 um wide across the south end of each replay macro's pin edge and 18 um deep below the
macro's halo (``flow/row_cuts.tcl``, from the floorplan on), so that no cell stands there, as
the macros' halos do. Four boxes of 144 um2 take 2.5% of the rows; the global placer's
utilization rose from 59.9% to 61.8% against its target density of 0.62. Branch commits
a3e4eef to e28556f, not on main.

Two first tries failed and are kept as the reason for the row cuts: a placement blockage made
before global placement stopped it with ``GPL-0305`` (diverged), since the placer counted the
blockages' 576 um2 into the probe queue's region of 192 um2 as well (``Fixed instances area:
582.209``, utilization -20.2%); made after global placement, it failed the placement check,
since the taps and end caps that stood in the boxes were no longer in rows.

At placement (4 threads beside r41's route), judged by the same scratch global route:

============================================  ==============  ==============
                                              r37             r44
============================================  ==============  ==============
Placed setup (func, SS)                       +1.5 ps         -2.2 ps
Scratch route: cells over capacity            18              4
Guide area in the 17 bins, M2 / M3            12.10 / 11.93   10.62 / 9.90
Guide area in the 17 bins, M4 / M5 / M7       8.65 / 6.35 /   8.33 / 5.07 /
                                              1.57            0.99
Highest bin, M2 to M5 together                48.2            43.8
99th percentile of the bins, M2 to M5         45.5            42.5
============================================  ==============  ==============

The cut lowers the peak demand by 9% and moves the worst bin away from the macro's corner
(x 40 to 50 um, y 80 to 90 um, to x 30 to 40 um). The pin-access layers M2 and M3 lose 12 to
17% in the bins, and M7 a third.

r44 reached the clock tree stage when the session ended, and its build folder was lost with
the machine. The row cuts were merged into the flow as they stood (commit a1763e0), and r45
rebuilt the whole flow from an empty build folder.

Full pass with the row cuts (r45)
---------------------------------

Run r45 is ``make route`` at commit a1763e0 from an empty build folder, at 8 threads (14 for
routing). CI ran on a clean clone beside synthesis and placement; after that the machine ran
only this build and the formal proofs of runs/function_checks.rst, two processes at a time.

==========  ==========  ==========
Stage       r38 (r37)   r45
==========  ==========  ==========
1_synth     193 s       139 s
2_floorplan 21 s        13 s
3_pdn       116 s       72 s
4_place     1,227 s     715 s
5_scan      42 s        24 s
6_cts       1,463 s     661 s
7_groute    4,114 s     2,561 s
8_route     stopped     see below
==========  ==========  ==========

r38's times were taken with other runs beside it, so only r45's stand for the flow alone.
Placement gave r44's -2.2 ps. The clock tree stage ended at +2.5 ps setup and +3.6 ps hold,
with the port registers of ``clk`` from -14.2 to +30.7 ps about the register mean. The
global-route stage:

=========================================  ==============  ==============
Global-route stage                         r38             r45
=========================================  ==============  ==============
First setup repair (func, SS)              -246.8 to       -300.1 to
                                           +50.2 ps        +48.6 ps
Hold buffers, first pass                   1,057           2,518
Last setup repair (func)                   +2.6 to         -4.1 to
                                           +40.3 ps        +47.2 ps
Hold buffers, last pass                    236             461
Final setup (func) and hold                +0.4 ps,        +38.4 ps,
                                           +14.6 ps        +11.9 ps
Cells over capacity in the last route      0               0
Cell area, utilization                     14,969 um2,     14,928 um2,
                                           65%             65%
=========================================  ==============  ==============

The last hold repair now keeps the 50 ps setup margin, and the func slack stays at +38.4 ps
where r38's fell to +0.4 ps. The hold buffers at the two stages, by ``scripts/hold_breakdown.tcl``
(which now classes a buffer that reaches a scan enable pin; it stopped on one here):

==============  ==============  ==================  =============
Class           Clock tree      Added at global     In all
                                route
==============  ==============  ==================  =============
scan            454             952                 1,406
macro           5               80                  85
input port      2,390           1,379               3,769
functional      234             568                 802
total           3,083           2,979               6,062
==============  ==============  ==================  =============

Of the input port buffers, 1,527 serve ``dsp_index`` and 1,314 ``l1_rsp_data``. The 6,062 are
twice the 3,000 aimed at. At the fast corner the capture registers of these buses clock about
30 to 37 ps after the register mean (``u_dispatch.entry_index[612]`` at +36.8 ps behind the
gate of dispatch entry 0, ``u_extract.response_word[300]`` at +30.2 ps), while their inputs are
constrained from 0 ps at the mean, so each bit needs about 30 ps of delay. Trial r46 (branch
commit 5a5a734, not on main) aimed the 2,060 registers that only capture inputs 15 ps ahead of
the mean in the clock tree stage's port register step. It moved 175 registers against r45's
77 and inserted 3,080 hold buffers against 3,083, so the leaves within reach do not offer
earlier arrivals, and it was stopped in its global-route stage.

The detailed route (14 threads) finished with no violation and no antenna violation after 44
iterations, in 153 minutes of routing and 158 minutes for the stage (9,486 s, 33.5 GB at its
peak). The counts after each iteration, from the router's ``DRT-0199`` lines, against r38's:

=========  ===========  ===========  ==========
Iteration  r38          r45          r45 time
=========  ===========  ===========  ==========
0          51,427       50,907       23:25
1          18,475       15,446       29:12
2          17,088       14,824       21:12
3          3,264        2,404        13:53
4          1,602        1,120        3:46
5          1,102        766          3:15
6          714          644          2:29
7          631          512          3:21
8          487          447          3:41
9          411 (r41)    308          4:14
10         stopped      212          2:54
11                      101          4:41
14                      13
22                      1
43                      0
=========  ===========  ===========  ==========

The first four iterations took 88 minutes against 160 for r38's, which ran beside other
runs, so the time saved is partly the machine's. The counts fell by 10 to 30% in every
iteration to the ninth, and the tail went on: from the sixth iteration 96% of what was left lay
in two bins at x 30 to 40 um, y 80 to 100 um (``scripts/drc_bins.py`` on the report after
iteration 6), just west of the row cut under replay bank 0's low macro (x 37.8 to 45.8 um). The
cut moved the knot about 8 um west rather than removing it. The nets named there are the
bank's age-matrix and select nets and large repair buffers (22 BUFx16f and 9 BUFx24 among 60
buffers in a 10 by 12 um box), at 60 to 65% cell utilization, so the crowding comes from the
wires through the bank, not from cell density. The last violations, from the fourteenth
iteration on, were M3 spacing between signal wires and the M2 to M5 via stacks of the grid's
M5 strap at x 34.9 um, and the one left from iteration 22 to 42 cleared in the 43rd.

The route took 2.1 times the 75 minutes aimed at. The post-route repair stage now also clears
the wires of every signal net that a detailed route leaves in violation before its own route
(commit 8ef83a7), so that a route stopped with a few violations can be finished there.

Routed timing of r45 (``make build/vlu/8_route.spef``, 267 s), func mode at SS with the
calibrated flow's extraction, against r24's sign-off figures of the first pass:

==================================================  ==============  ==============
Routed                                              r24 (sign-off)  r45 (flow)
==================================================  ==============  ==============
Setup WNS                                           -148.6 ps       -59.6 ps
Setup endpoints failing                             518             120
Setup TNS                                                           -2,986.9 ps
Hold WNS (FF)                                       -9.0 ps         +6.9 ps
Slew violations (SS)                                3,128           322
==================================================  ==============  ==============

By path class (``reports/8_route_path_groups.rpt``):

.. code-block:: text

     slack_ps endpoints  startpoint                                         endpoint
        -59.6        42  core_reset_n                                       u_replay.g_bank[*].g_select[*].older_than[*]
        -36.6         8  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].u_sram_hi.u_macro/raddr_in[*]
        -30.6        34  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].ready[*]
        -24.9         6  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     replay_entry[*]
        -24.3         4  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].u_sram_lo.u_macro/raddr_in[*]
        -16.9        13  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].in_flight[*]
        -13.9         5  core_reset_n                                       u_replay.g_bank[*].valid[*]
         -5.6         1  u_probe.read_pointer[*]                            ext_lane_data[*]
         -4.4         5  core_reset_n                                       u_replay.g_bank[*].in_flight[*]
         -0.2         2  u_dispatch.read_select                             u_agen.a1_offset[*][*]

The wakeup loop (compare into the replay read address, the ready bits, ``in_flight`` and
``replay_entry``) misses by up to 36.6 ps, against the 30 ps of margin aimed at. The worst class
is now the core reset's fan-out into the age matrices' 4,032 pair flops, which the global
route's estimate had passed with its 50 ps margin. The age-matrix select (``ready`` into
``older_than``) and the ``l1_req_ready`` paths of r21's list do not appear; the extract network
and address generation miss by 5.6 and 0.2 ps.

Sign-off of r45's route (r47)
-----------------------------

Run r47 is ``signoff run signoff/vlu.toml -j 4 --record`` on r45's final database, taken from
the detailed route as it stands (``make final gds FINAL_FROM=8_route``), at commit a1763e0's
flow, while the post-route repair (r48) ran beside it. It took 44 minutes.

.. code-block:: text

   FAIL  slack        35 of 40 items passed, 1064 s
           fail setup/func/SS: -0.059576 ns (at least 0), core_reset_n$_DFF_P_/QN to u_replay.g_bank[1].g_select[50].older_than[18]$_SDFF_PN0_/D; 120 of 29498 endpoints miss, by 2.987 ns in all
   OPEN  electrical   7 of 13 items passed, 1056 s
           fail slew/func/SS: 208 pins over; worst wire5632/A 0.4133 ns (at most 0.32), _093959_/A 0.4132 ns (at most 0.32)
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 24373 (at most 24360)
   SIGNOFF FAIL vlu (not signed off): 23 passed; failed: ir, slack, clocks, goals; open: electrical

The other failures were the pending rows of hold (four), IR drop and clock slew, under which
nothing failed: hold +6.7 ps at FF and +18.6 ps at TT, static IR drop 0.78% on VDD and 0.75% on
VSS (from 3.78% and 3.62% in r24), clock slew 50.5 ps at TT, and the port registers of ``clk``
40.7 ps from the mean at SS. Those rows are removed. Sign-off's setup figure equals the flow's
own extraction of the same route to the femtosecond, so the calibrated extraction of the flow
can stand for sign-off's at the repair stage.

The die came out 24,373 um2 against the locked goal of at most 24,360 um2. The floorplan stage
sized the core from the synthesized area at 52% utilization, and the netlist after the
snapshot fix (44889d0, 11,963.2 um2) is 0.1% larger than the one the outline was frozen on, so
the core grew by two sites (191.920 um against 191.808 um). The stage now takes the frozen core
of 191.808 by 119.880 um from its settings and reports the utilization against it (52.0% on
this netlist), commit b37bee2. No build has used it yet.

The project's own checks on the same database: the floorplan check, the scan shift through all
17 chains of the final netlist, the four-state reset simulation and the SLVT share (4.96%)
pass.

Post-route repair of r45 (r48)
------------------------------

Run r48 is ``make build/vlu/8_repair.odb`` on r45's route and its extraction, at 8 threads,
beside r47. It repaired on the routed parasitics at SS, TT and FF:

=======================================  =========================
Post-route repair, before its route      r48
=======================================  =========================
Setup before (func, SS)                  -59.6 ps, 120 endpoints
Slew pins over, all corners              322
repair_design                            188 buffers, 2 resized
Slew pins left (with the 15% margin)     226
Setup after repair_timing                +20.2 ps (margin 20 ps)
Hold buffers (12 ps margin, FF and TT)   50
Cells new, resized or moved              354
Nets cleared: changed, worker edge,      868, 134, 0
violation
=======================================  =========================

Pin access passed before the route (990 s into the stage), so no pin was left without an
access point. The route over the existing one then behaved as r40's had: its first iteration
visited the whole die and reported 15,454 violations after 24 minutes, at 32 GB. The next
iterations left 1,991, 1,465, 251, 162, 132, 72, 33 and 33, and the tenth none. The stage
finished with no violation, no antenna violation and no ``DRT-1231`` in 6,504 s (108 minutes,
91 of them routing, 36.4 GB at its peak). This is the first repair stage to route through, but
it costs about as much routing as the first route did. The slew repair left 226 of its 322 pins.
The worst pin at sign-off is the input of ``wire5632``, a buffer that repair_design put on a
long net earlier in the flow; the pins left were not read one by one.

The repaired database was then extracted on its own (``EXTRACT_STAGE=8_repair openroad
flow/extract.tcl``, 239 s), and its routed timing is far worse than the route's before repair:

==================================  ==============  ==============
Routed, flow extraction             r45 route       r48 repaired
==================================  ==============  ==============
Setup WNS (func, SS)                -59.6 ps        -166.1 ps
Setup endpoints failing             120             215
Setup TNS                           -2,986.9 ps     -10,120.3 ps
Hold WNS                            +6.9 ps         -34.6 ps
Hold endpoints failing              0               179
Slew violations                     322             224
==================================  ==============  ==============

.. code-block:: text

     slack_ps endpoints  startpoint                                         endpoint
       -166.1        12  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].u_sram_hi.u_macro/raddr_in[*]
       -161.2         6  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     replay_entry[*]
       -155.0        60  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]     u_replay.g_bank[*].ready[*]
       -129.6        58  core_reset_n                                       u_replay.g_bank[*].g_select[*].older_than[*]
        -64.5         4  u_probe.read_pointer[*]                            u_replay.g_bank[*].mshr[*][*]

The repair's own estimate on the route's parasitics had reached +20.2 ps, so the loss comes
from the new route of the 1,002 cleared nets, not from the repair's choices. The paths were not
read further before this record was written. Two causes are likely and unchecked: the compare
nets of the wakeup loop (each ``fill_copy_mshr`` bit drives 128 compares) were resized or
swapped, cleared and routed again around the finished routes of the replay band, and the
worker-edge clearing also takes clock nets, whose new routes would move the clock arrivals
and explain the hold misses. Until that is read and fixed, the final views come from the
detailed route (``FINAL_FROM`` now defaults to ``8_route``), and ``make repair`` stays
available by choice.

Reading the routed paths of r45 and r48
---------------------------------------

The worst paths of r45's route and of r48's repair were reported through the same pins on
three parasitics: r45's global-route database routed globally again with the calibrated table
(the flow's estimate), r45's extraction, and r48's extraction. The scripts were run outside
the repository (``report_checks -from ... -to ... -format full_clock_expanded``, and an odb
dump of every clock net's pins and wire). The groute figures come from a new global route of
r45's 7_groute.odb, whose worst slack read -8.5 ps rather than the stage's +38.4 ps, so only
stage delays are compared, not the stage's own slack.

Core reset into replay bank 1's age matrix (``core_reset_n`` to
``u_replay.g_bank[1].g_select[50].older_than[18]``):

===================================  ==============  ==============
Path term                            Estimate        r45 extracted
===================================  ==============  ==============
Slack                                +102.0 ps       -59.6 ps
Launch, capture clock                439.7, 363.8    396.7, 332.2
Data path, clock pin to D            1,012.5 ps      1,185.0 ps
Wire to place1598/A                  53.7 ps         83.0 ps
Wire to place1581/A                  57.4 ps         89.1 ps
Wire to wire5621/A                   64.3 ps         103.5 ps
Input slew at wire5621/A             196.8 ps        313.4 ps
===================================  ==============  ==============

The 12-level buffer chain from the synchronizer's second stage at (37, 47) crosses the die;
its long wires carry nearly the estimated load (46.8 against 47.6 fF at place1629/Y) but
1.55 to 1.61 times the estimated wire delay, and their input slews come out 1.4 to 1.6 times
the estimate. This is the resistance effect of runs/rc_calibration.rst, attempt 3 (wire delay
1.57 times the estimate on r20's worst 20 paths), on a path that had 102 ps of estimated slack
and was therefore never repaired. The same long nets are where sign-off's slew misses lie (the
worst, the input of ``wire5632``, sits on a 32-load net driven by a repair buffer).

The wakeup loop (``u_replay.g_bank[1].g_half[0].fill_copy_mshr[1]`` to ``raddr_in[0]`` of
bank 1's high macro) read +34.0 ps estimated and -14.2 ps extracted through the same pins,
with the largest differences again on the long fan-out wires (78.5 ps into load_slew5825,
71.5 ps into the OAI22 of the select).

r48's repair: its launch clock at ``fill_copy_mshr[1]`` arrives at 475.0 ps against 421.0 ps
in r45, while the macro's read clock stays at 379.2 ps. The whole 54 ps sits on one clock
net, ``clknet_2_1_0_clk_regs`` (fan-out 10): 55.8 fF against 42.5 fF, 52.6 ps of wire delay
against 14.3 ps, 165.2 ps of slew against 70.5 ps at the next buffer, and twice the wire
entries in the database (1,207 against 591). Of the 2,024 clock nets, 162 have different wires
after r48 and only 5 of them different pins, so the repair's route took clock nets whose pins
it did not change; the clearing of nets with a wire end on a worker edge over a pin is the
likely way in, since it does not skip clock nets, and the incremental global route of the
cleared nets ran without the flow's routing layers. The same clock arrivals explain the hold
misses. The repair stage now keeps the wires of clock nets in that clearing and sets the
flow's layers and adjustments before its incremental route (commit f1fd170). It has not been
run since.

Changes for the next build (r49)
--------------------------------

- The core reset synchronizer's two stages are held in a 8 by 4 um placement guide at
  (94-102, 67-71) um, just above the merge macros between banks 3 and 4, near the die centre,
  so that its fan-out tree reaches both replay banks from the middle (commit 3fe82f6).
- The global-route stage repairs on the calibrated layer resistance times 1.39, the factor
  that runs/rc_calibration.rst (attempt 3) measured for the worst paths' wire delay; the
  placement estimate that the first hold repair reads keeps the calibrated values (commits
  136c4f3 and 9ea3c3b). The stage's own reports therefore read on the heavier resistance.

Full flow with the reset guide and the resistance factor (r49)
---------------------------------------------------------------

Run r49 is ``make route`` at commit 9ea3c3b (8 threads, 14 for routing), from placement on:
the floorplan and grid of commit b37bee2 (the frozen core of 191.808 by 119.880 um) were
already built, and the stages before placement have the same inputs. The changes to the
post-route repair (f1fd170) and to the ECO's repair (0d2ca2b) are in no stage that r49 ran.

==========================================  ==================  ==================
Stage                                       r45                 r49
==========================================  ==================  ==================
Placement setup (func, SS)                  -2.2 ps             -4.3 ps
Placement wall time                         715 s               733 s
Clock tree setup, hold                      +2.5 ps, +3.6 ps    +1.6 ps, +2.7 ps
Clock tree hold buffers                     3,083               3,715
Port registers of clk about the mean        -14.2 to +30.7 ps   -24.9 to +21.6 ps
Clock tree wall time                        661 s               555 s
Global route: first repair_design           673 buffers         1,330 buffers
Global route: first setup repair            +48.6 ps            -154.8 ps (R x1.39)
Global route: first hold repair             2,518 buffers       1,938 buffers
Global route: after the second route        -82.3 ps            -218.2 ps (R x1.39)
Global route: last setup repair             +47.2 ps            -26.7 ps (R x1.39)
Global route: last hold repair              461 buffers         242 buffers
Global route, end of stage (setup, hold)    +38.4, +11.9 ps     +1.0, -8.0 ps (R x1.39)
Design area, utilization                    14,928 um2, 65%     15,348 um2, 67%
Hold buffers in all                         6,062               5,895
Global route wall time                      2,561 s             4,424 s
==========================================  ==================  ==================

The global-route figures of r49 are on the layer resistance times 1.39, so they read heavier
than r45's by design and are not comparable one to one. The first setup repair could not
bring the replay read address (``raddr_in``) within its margin on the heavier wires; the last
one reached -26.7 ps with the reset fan-out into replay bank 0's age matrix
(``core_reset_n`` to ``older_than``) as the worst class, at +1.0 ps after the last route, now
that the synchronizer sits near the die centre (the 2 guided cells,
``Placement guide core_reset_sync: 2 cells``). Hold at the end of the stage read -8.0 ps on
the path from ``u_probe.queue_record[0][64]`` into ``u_probe.fifo_meta``, whose capture clock
arrives 90 ps after the launch clock; the last hold repair had reached its 15 ps margin before
the last global route.

r49's detailed route started at 21:27 and was stopped in its 16th iteration after 169
minutes, because it would not have finished, been extracted and been judged within the
session. It did not converge at r45's pace:

=========  ==========  ==========  ==============
Iteration  r45         r49         r49 time
=========  ==========  ==========  ==============
0          50,907      66,036      15:00
1          15,446      28,913      19:43
2          14,824      28,795      17:50
3          2,404       9,372       14:36
4          1,120       5,739       6:58
5          766         4,194       4:59
6          644         3,470       3:58
7          512         2,584       3:20
8          447         2,175       4:15
9          308         1,648       6:15
10         212         995         5:14
11         101         711         10:02
12         91          540         9:32
13         45          402         11:38
14         13          314         17:15
15         12          266         19:20
=========  ==========  ==========  ==============

``scripts/drc_bins.py`` on the 15th iteration's report (10 um bins, 14 threads):

.. code-block:: text

   266 violations, 14 bins of 10 um
   layers: M2 99, M4 79, M3 67, V3 12, M1 4, V4 3, M6 2
   7 bins with at least 10, holding 95% of the violations:
     x   50.0 to   60.0, y   80.0 to   90.0: 79
     x   40.0 to   50.0, y   80.0 to   90.0: 62
     x  150.0 to  160.0, y   90.0 to  100.0: 38
     x   30.0 to   40.0, y   80.0 to   90.0: 24
     x   50.0 to   60.0, y   70.0 to   80.0: 24
     x  180.0 to  190.0, y  110.0 to  120.0: 15
     x  130.0 to  140.0, y   80.0 to   90.0: 11

Nearly all of what is left lies on M2 to M4 below replay bank 0's macros (x 41.8 to 58.5 um,
lower edge at y 94.0 um) and beside replay bank 1's, the same knot as in r38 and r45, now
larger. The resistance factor made the global-route repairs insert about twice the buffers
of r45 (1,330 against 673 in the first repair_design, 596 against 186 in the last setup
repair). Late iterations take 10 to 19 minutes for about 100 violations each, against 1 to 4
minutes in r45.

Both global-route databases were then routed globally again and estimated with the calibrated
table alone (no factor), and the standard cells counted in the violation bins (by centre):

=========================  ==============  ==============
Global-route database      r45             r49
=========================  ==============  ==============
Setup WNS (func, SS)       -8.5 ps         +26.5 ps
Setup TNS                  -11.0 ps        0.0 ps
Hold WNS                   -1.0 ps         -31.2 ps
Slew violations            41              20
Cells, x 50-60 y 80-90     180 (32.1 um2)  220 (38.4 um2)
Cells, x 40-50 y 80-90     163 (27.5 um2)  210 (35.1 um2)
Cells, x 150-160 y 90-100  115 (18.2 um2)  145 (23.3 um2)
Cells, x 30-40 y 80-90     332 (59.7 um2)  332 (57.6 um2)
Cells, x 180-190 y 110-120 504 (69.7 um2)  676 (72.8 um2)
=========================  ==============  ==============

On the same estimate r49's netlist is 35 ps faster than r45's and has half the slew misses,
but the three bins below and beside the replay macros' pin edges hold 22% to 29% more cells,
which is where its detailed route stalls.

Hold at global route is less certain than these figures suggest. A further session routed
r49's database globally again with the factor and read hold at -34.0 ps (setup -50.0 ps);
then, inside an incremental route of the same global route, with the calibrated table set
again, -12.4 ps (setup +17.4 ps). The stage itself ended at -8.0 ps, and r45's stage ended at
+11.9 ps where its new global route reads -1.0 ps. So the heavier resistance does not read
hold as better here, and a new global route of the same database moves hold by 20 ps or more;
the clock nets, which the factor slows too, are a likely reason and were not read. In that
session 77 endpoints missed hold on the calibrated table, and a hold repair limited to 1% new
buffers took them to +15.0 ps with 10 hold buffers (+13.8 ps after the incremental route).
Whether r49's route would have met hold is open.

Not done, for the next build: the factor's effect on routed timing and slew is unmeasured.
Three changes follow from the figures above and none has been run: repair_design at global
route on the calibrated resistance with the factor kept for the setup repairs only, since the
doubled buffering came from the first repair_design and lies where the route stalls; a
placement density or padding limit below the replay macros' pin edges; and the post-route
repair with clock nets kept (f1fd170) for what remains after the route.
