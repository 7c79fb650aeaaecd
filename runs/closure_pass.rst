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
0          41,917       44:16
1          17,746       48:06
=========  ===========  ==========

The first iteration left about as many violations as r20's (46,966), so the global-route
adjustments and padding of this pass have not made detailed routing cheaper, and the route
will take far longer than the 75 minutes aimed at. The stage asks the router for a violation
report after every iteration (``-drc_report_iter_step 1``), but this version wrote none, so the
place and layer of the first iteration's violations are still unread.
