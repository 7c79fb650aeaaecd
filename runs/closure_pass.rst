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
