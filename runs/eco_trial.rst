Kit-update ECO trial
====================

The kit-update ECO swaps every banned cell of the frozen design's final database for allowed
cells of the same function, extracts the design with the updated rules, repairs it at SS, TT
and FF, and routes only the changed nets. This record tries the swap and the repair on the
final database of run r20 (build/vlu/9_final.odb, the detailed route before its post-route
repair) to learn their cost before the stages run under make. The trials are runs r35 and r36,
both on four threads beside other runs of the main design. Neither ran a detailed route.

The updated kit was made by ``scripts/kit_update.py`` into a scratch folder, not into
build/kit_update, and ``scripts/check_kit_update.py`` passed on it (168 cells banned, signal
wire factor 1.072485, clock wire factor 1.088234, 26 s).

Stages
------

``eco/extract.tcl`` extracts the frozen database with the updated rules (``0_frozen.spef``).
``eco/swap.tcl`` reads the frozen database, finds each banned cell's replacement from the
Liberty functions and writes ``1_swap.odb``. ``eco/carry_spef.py`` moves the driver pin of
each inverted output in the frozen SPEF to its new inverter (``1_swap.spef``), so that the
repair times every unchanged net on its extracted wires. ``eco/repair.tcl`` repairs, legalizes
the new and resized cells with all others locked, clears the wires of the changed nets, routes
them globally and, under make, routes them in detail (``2_repair.odb``). The final views come
from ``flow/final.tcl`` and a second run of ``eco/extract.tcl``.

Swap
----

The frozen database holds the 4,360 banned instances that the specification lists. Every
replacement was found by truth table over all input orders, and every one keeps the pin names:

.. code-block:: text

   Banned OAI22x1_ASAP7_75t_L            4270 instances
   Banned OAI22x1_ASAP7_75t_SL              4 instances
   Banned AOI22x1_ASAP7_75t_L              24 instances
   Banned AOI211x1_ASAP7_75t_L             58 instances
   Banned AOI221x1_ASAP7_75t_L              4 instances
   Replace OAI22x1_ASAP7_75t_L by OA22x2_ASAP7_75t_L and INVx1_ASAP7_75t_L, pins A1 A1 A2 A2 B1 B1 B2 B2
   Replace OAI22x1_ASAP7_75t_SL by OA22x2_ASAP7_75t_SL and INVx1_ASAP7_75t_SL, pins A1 A1 A2 A2 B1 B1 B2 B2
   Replace AOI22x1_ASAP7_75t_L by AO22x1_ASAP7_75t_L and INVx1_ASAP7_75t_L, pins A1 A1 A2 A2 B1 B1 B2 B2
   Replace AOI211x1_ASAP7_75t_L by AO211x2_ASAP7_75t_L and INVx1_ASAP7_75t_L, pins A1 A1 A2 A2 B B C C
   Replace AOI221x1_ASAP7_75t_L by AO221x1_ASAP7_75t_L and INVx1_ASAP7_75t_L, pins A1 A1 A2 A2 B1 B1 B2 B2 C C

The 4,360 swapped cells keep their names and 4,360 inverters are added beside them. Legalizing
the 8,720 cells with the other 72,015 locked moved them 2.3 um at most (489.5 um in all), and
the swap cleared the wires of 11,066 nets. The stage takes 19 to 27 s and 0.85 GB.

Repair
------

Run r35 repaired once on the carried SPEF:

.. code-block:: text

   Timing before: 712 setup and 38 hold endpoints, 4155 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 1099 buffers in 719 nets.
   [INFO RSZ-0051] Resized 222 instances: 80 up, 0 up match, 0 down, 142 VT
   [INFO RSZ-0049] Cloned 5 instances.
   [INFO RSZ-0046] Found 2953 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3128 hold buffers.
   Timing after: 0 setup and 0 hold endpoints, 108 slew and 0 capacitance violations
   Repair cells: 4232 added, 0 removed, 268 resized, 0 moved
   Nets changed by the repair: 8606
   Cells touched: 8720 by the swap, 13212 in all
   Routed nets of cells within 1.0 um of a touched cell: 48174
   Nets to route again: 23340

Hold is repaired to a 12 ps margin, which 2,953 endpoints missed although only 38 missed
zero, so most of the 3,128 buffers pay for the margin. With the hold buffers banned, they
are BUF cells. Legalization moved the 4,500 new and resized cells 11.8 um at most.

A fresh session on r35's result, with the same SPEF, read the age matrix at -1.1 ps where the
repair had reported a worst setup slack of 7.6 ps. The repair stage therefore reads the SPEF
again after its first round and repairs once more. Run r36 repeated r35 with that second round:

.. code-block:: text

   Timing first: 39 setup and 0 hold endpoints, 240 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 97 instances: 16 up, 0 up match, 0 down, 81 VT
   [INFO RSZ-0049] Cloned 5 instances.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Timing after: 0 setup and 0 hold endpoints, 236 slew and 0 capacitance violations
   Repair cells: 4240 added, 0 removed, 345 resized, 0 moved
   Nets changed by the repair: 8753
   Cells touched: 8720 by the swap, 13297 in all

Read again, r35's result missed setup by 28.1 ps at 39 endpoints, on paths that the repair's
own figures showed passing: ``read_select`` into ``a1_offset`` (-28.1 ps),
``fill_copy_valid`` into the replay ``raddr_in`` (-17.7 ps), ``replay_occupancy`` into
``older_than`` (-17.5 ps) and ``l1_req_ready`` into the probe queue (-14.2 ps). The second
round repaired them by resizing. Where the re-read SPEF names a pin that a new buffer has
taken off its net (STA-1651, over 1,000 warnings), the old wire stays on the driver's side,
which is likely pessimistic. The 236 slew violations that remain are on that view too, where
r35 reported 108.
Run r36 then stopped on a setting that the post-route repair's settings no longer define
(``neighbour_reach``), before its global route. The ECO now has its own setting for it.

Against the frozen database, r35 added 8,592 cells (4,360 inverters and 4,232 repair cells),
removed none, changed the cell of 4,628 (4,360 swaps and 268 resizes) and moved no other cell.
It would route 23,340 of the 83,463 signal nets again (28%).

Incremental global route
------------------------

In r35 the 4,360 nets that the swap made between each replacement and its inverter had no
global route after ``global_route -end_incremental``, because the router, started in a later
session, had never seen them. Made anew inside the incremental session (r35 did this in a
second session of 26 s), every one of the 23,340 nets got a route, and no other net lacked
one. The router reported no overflow and wrote no congestion report. The repair stage now
connects the pins of every net without wires again inside the incremental session, makes the
nets without a global route anew, and stops when a net to route has no global route. Making
all 25,638 such nets of a test copy anew instead kept the router busy for over 6 minutes
before the copy was stopped.

The post-route repair of run r23 also cleared the nets of every cell within 1 um of a new,
resized or moved cell, against pins that lose their access points (DRT-1231). Here that would
add 48,174 nets, so that about 86% of the design would be routed again. The ECO clears only the
changed nets (``eco_clear_neighbours`` is 0) and relies on the route's own DRT-1231 handling,
which clears the nets that the router names and starts it again.

Timing by path class
--------------------

Worst setup slack at SS in ps, with the count of failing endpoints, from
``eco/path_classes.tcl`` in a fresh session for each column. The repaired columns time the
new nets without wires and are estimates.

=============================================  ===========  ===========  ===========  ============
Class (start to end)                           Frozen, r20  Frozen, new  Swapped      Repaired, r35
=============================================  ===========  ===========  ===========  ============
``fill_copy_mshr`` to replay ``raddr_in``      -140.4 (24)  -183.4 (24)  -175.8 (24)  5.8 (0)
``fill_copy_mshr`` to ``replay_entry``         -148.6 (6)   -177.9 (6)   -170.2 (6)   1.9 (0)
``fill_mshr`` to ``ready``                     -113.8 (75)  -154.8 (97)  -138.7 (86)  31.9 (0)
``fill_mshr`` to ``in_flight``                 -108.1 (80)  -144.8 (97)  -134.8 (86)  24.7 (0)
``ready`` to ``older_than`` (age matrix)       -85.2 (211)  -117.7 (350) -117.7 (350) -1.1 (3)
``read_pointer`` to ``ext_lane_data``          -115.8 (46)  -151.5 (77)  -151.5 (77)  4.3 (0)
Every endpoint                                 -148.6 (464) -183.4 (750) -175.8 (712) -28.1 (39)
=============================================  ===========  ===========  ===========  ============

The last row is the whole design's worst slack and failing endpoints, from each stage's own
report at its corners. The repaired figure is r36's reading of the SPEF after its first round,
which repeats r35. The first column is the frozen database
with its own extraction (the r21 SPEF), the second
the same database extracted with the updated rules. At the new capacitance the design misses
setup by 183.4 ps (750 endpoints, TNS -35.3 ns against -16.6 ns), hold by 14.1 ps and the slew
limit at 4,849 pins. The swap makes the wakeup loop 7.6 ps faster, because an INVx1 drives
each long output net in place of the weaker OAI22x1, and leaves the age matrix and the
extract network as they were. The nets between a replacement and its inverter have no
parasitics in the swapped and repaired columns, and they are short, since the two cells abut.
No register named ``first`` exists in the netlist, so that class was not timed.

Threshold flavours and macros
-----------------------------

``scripts/check_vt`` gives 4.22% SLVT for the frozen database, 4.00% after the swap and 4.73%
after r35's repair. ``scripts/check_macros.tcl`` finds the 12 macros in the same places and
orientations after the swap and after r35. ``scripts/check_banned.py`` finds the 4,360 banned
instances in the frozen netlist and none in a netlist written from r35's repaired database.

Run times
---------

==============================================  ========  =======
Stage (four threads)                            Time (s)  Memory
==============================================  ========  =======
Extraction of the frozen database, with reports  454       3.8 GB
Swap                                             19 to 27  0.85 GB
SPEF carried to the swap                         14
Repair r35, to the placed database                1,863     5.7 GB
Repair r36, to its second round                   2,133
==============================================  ========  =======

In r35 the timing before the repair took 438 s (three SPEF reads and the reports),
``repair_design`` 78 s, the setup repair 533 s, the hold repair 507 s, and legalization with
the net bookkeeping and the incremental global route 300 s. The second round of r36 took
681 s, most of it in reading the SPEF again at three corners.

Not run
-------

No detailed route, extraction of a routed ECO, final views, GDS or sign-off run was made, so
none of the repaired figures is extracted. The stages did not run under make. The first
attempt at r35 stopped with a Tcl error after legalization, in net bookkeeping that was then
rewritten, and is not counted. Run r36 did not reach its global route, so the repair stage with
its second round, its marking of the nets for the incremental route and its check of the
global route has not run in one session. Its pieces ran separately: the reconnection in r35, and
the nets made anew in r35's second session. The cost of the DRT-1231 restarts is unknown.

ECO on r53's final database, to the repaired placement (r56)
-------------------------------------------------------------

Run r56 took the ECO stages, as committed at a692b93, through the repair on r53's final
database (the route that sign-off run r54 judged), in a scratch build folder at 4 threads,
with ``ECO_ROUTE=0`` so that the repair stage stops before its detailed route. The kit update
was made from r53's DEF into a scratch folder and its check passed (168 cells banned; signal
wire factor 1.071193, clock wire factor 1.087402). The stage ended with a Tcl error at the
stop (a top-level ``return``; both repair stages now ``exit 0`` there) after writing its
placed database.

.. code-block:: text

   Banned instances in the frozen design: 4353
     OAI22x1 L 4220, SL 32; AOI211x1 L 56, SL 16; AOI22x1 L 23, SL 2; AOI221x1 L 2, SL 2
   Cells new, swapped or moved: 8706; nets cleared: 11673
   Timing before: 1021 setup and 0 hold endpoints, 302 slew and 0 capacitance violations
     setup -188.7 ps, TNS -47.3 ns; hold +9.0 ps
   [INFO RSZ-0038] Inserted 206 buffers in 199 nets.
   [INFO RSZ-0051] Resized 436 instances: 137 up, 0 up match, 0 down, 299 VT
   [INFO RSZ-0049] Cloned 24 instances.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   Timing first: 19 setup and 0 hold endpoints, 57 slew and 0 capacitance violations
     setup -36.0 ps, TNS -312.6 ps; hold +12.0 ps
   [INFO RSZ-0051] Resized 71 instances: 35 up, 0 up match, 0 down, 36 VT
   [INFO RSZ-0049] Cloned 16 instances.
   Timing after: 3 setup and 0 hold endpoints, 57 slew and 0 capacitance violations
     setup -8.6 ps, TNS -16.8 ps; hold +12.0 ps
   Repair cells: 262 added, 0 removed, 420 resized, 0 moved
   Nets changed by the repair: 1851
   Nets cleared for a wire end on a worker edge over a pin: 120 (clock nets left as routed: 2028)
   Nets made anew: 4615
   Nets to route again: 17607

The figures after each round time the unchanged nets on the carried SPEF and the new ones
without wires, so they are estimates. On the routed parasitics of the frozen route the repair
took the design at the new capacitance from -188.7 ps to -8.6 ps with 262 cells added and 420
resized, against r35's 4,232 cells on r20 (whose repair paid most of its cells for the hold
margin). Times: extraction of the frozen database 218 s (3.7 GB), swap 11 s, repair to the
placed database 1,488 s (7.6 GB). The detailed route of the 17,607 nets was not run, because
the main design's route needed the memory.

Filler of every flavour in the repair, and a build from an empty folder (r89)
-----------------------------------------------------------------------------

A ``make signoff`` from an empty build folder at commit 4e6dda3 stopped in the ECO's repair
stage with ``[ERROR DPL-0050] No fillers found for RVTN`` at its filler placement
(eco/repair.tcl). The frozen final database comes from the hold ECO, and it holds RVT cells:
the threshold repair's hold swaps and the hold ECO's ``BUFx2_ASAP7_75t_R``. The repair placed
the detailed route's filler list, which has LVT and SLVT filler only, and the filler placer
stops on a flavour in the rows that it has no filler for. With no ECO database, the ECO's
sign-off found no figure to read, and ``make check-vt`` on the ECO's database failed for a
missing file.

A probe (a script outside the repository, not committed) read r89's placed database, swapped
200 ``INVx2`` and ``BUFx2`` cells from LVT to RVT, and placed filler twice:

.. code-block:: text

   Swapped to RVT: 200
   [ERROR DPL-0050] No fillers found for RVTN.
   Two-flavour list: rc=1 DPL-0050
   [INFO DPL-0001] Placed 83495 filler instances.
   Three-flavour list: rc=0
   RVT filler placed: 181

Commit 137f364 defines ``routed_filler_cells`` (LVT, SLVT and RVT) in flow/settings/route.tcl;
the post-route repair, the hold ECO and the kit-update ECO's repair place it, and the detailed
route keeps the two-flavour list, since every RVT cell is barred up to it.

Run r89 is ``make flow`` at 137f364 from an empty build folder on this machine (8 threads for
the stages, 14 for routing):

==============================  ========  ===========================================
Stage                           Time (s)  Result
==============================  ========  ===========================================
Synthesis                       85
Floorplan, grid                 8, 57
Placement                       646
Scan                            14
Clock tree                      539       3,272 hold buffers, as r86
Global route                    4,027     setup +22.8 ps, hold -20.2 ps, as r86
Detailed route                  7,179     1 M3 spacing violation (net against VSS) after 28
                                          iterations (r86: none after 20); peak 34.6 GB
Routed extraction               186       setup -75.0 ps, 246 endpoints, TNS -6.27 ns;
                                          hold -30.3 ps (r86: -64.8 ps, -30.2 ps)
Threshold repair                1,697     7 swaps for slew, 158 for hold; setup -75.0 ps
                                          on 245 endpoints, hold -25.7 ps at FF, 52 slew
                                          violations
==============================  ========  ===========================================

Up to the global route r89 repeats r86 figure for figure. The detailed route differs from
r86's, at the same thread count, and its setup reads 10.2 ps worse. The hold ECO, which places
the three-flavour filler list, added 41 delay buffers on 36 endpoints, placed 76,187 filler
instances and routed the changed nets and the one net in violation to **no violation** after 21
iterations (3,825 s, peak 43.0 GB). The final views (10 s), GDS (13 s) and final extraction
(193 s) followed: setup -74.6 ps, TNS -6.30 ns, hold +7.0 ps at FF on the flow's extraction.

Sign-off of r89's final database (r90)
--------------------------------------

``signoff run signoff/vlu.toml -j 6 --record`` at 555054b (the flow's files as at 137f364) on
r89's final database, beside the kit-update ECO: **SIGNOFF OPEN**, 26 checks pass, in about
32 minutes; open: slack and electrical, each under its row of signoff/pending, whose figures
now come from this run.

- Setup at SS -74.6 ps (``u_probe.read_pointer[2]`` into
  ``u_replay.g_bank[0].in_flight[10]``), 244 of 29,502 endpoints, -6.302 ns in all.
- Hold +7.6 ps at FF, +15.7 ps at TT; clock slew at TT 50.4 ps, 0 of 14,044 pins over 60 ps;
  port registers of clk within 59.3 ps of the mean at SS (62.5 ps allowed).
- Slew: 53 pins over 320 ps at SS, up to 374.0 ps at ``_072954_/A2``, 10 at TT, 21 at FF.
- Crossings 9 of 9; static IR drop 0.86% (VDD) and 0.94% (VSS); power 103.6 mW; DRC deck,
  LVS, routing and the GDS comparison pass.

The project's own checks of ``make signoff`` on the same database pass: ``make
check-floorplan``, ``scripts/scan_shift_sim`` on the final database (every chain, 0 wrong
bits), ``make check-reset-x`` and ``make check-vt`` (SLVT 5.77%).

Kit-update ECO of r89's final database (r91)
--------------------------------------------

``make kit-update eco`` at 555054b on r89's final database: the kit update banned 168 cells
(signal wire factor 1.070649, clock 1.087926) and its check passed. At the updated rules the
frozen database reads setup -111.3 ps, TNS -21.7 ns, on 564 endpoints, hold +5.8 ps and 105
slew violations. The swap replaced the 4,307 banned instances (4,187 ``OAI22x1`` LVT) and
touched 8,614 cells. The repair's two rounds, on their own estimate:

.. code-block:: text

   Timing first: 49 setup and 0 hold endpoints, 26 slew and 0 capacitance violations
     setup -19.7 ps, TNS -315.0 ps; hold +12.0 ps
   Timing after: 1 setup and 0 hold endpoints, 26 slew and 0 capacitance violations
     setup -2.0 ps, TNS -2.0 ps; hold +12.0 ps
   Repair cells: 310 added, 0 removed, 378 resized, 0 moved
   Nets made anew: 4617
   Nets to route again: 17538
   [INFO DPL-0001] Placed 75122 filler instances.
   Finished write placed at 1145 s

The filler placement that had stopped on DPL-0050 placed the three-flavour list, and the stage
wrote its placed database. Times: frozen extraction 246 s (3.8 GB), swap 13 s, repair to the
placed database 1,145 s. The detailed route of the 17,538 nets had 69,222 violations after its
first iteration, which took 25 minutes at 14 threads and 37.6 GB at its peak (the frozen
design's whole route: 55,716 after 18 minutes), so the ECO's route is about as long as a
whole detailed route. It was cut off in its second iteration, so the ECO's routed database,
final views, GDS and sign-off (``signoff run signoff/vlu_eco.toml``), ``make check-banned``,
``make check-macros`` and ``make check-vt`` on the ECO have not run on this build, and ``make
signoff`` has not been seen to finish.

Kit-update ECO of r89's final database, again (r92)
----------------------------------------------------

``make kit-update eco`` at 89af45e on r89's final database, in a session of its own: it repeated
r91 figure for figure up to the detailed route's first iteration (kit update and check, 4,307
swaps, the repair's two rounds to -2.0 ps with 310 cells added and 378 resized, 17,538 nets to
route, 75,122 filler instances, 69,222 violations after the first iteration). Times: frozen
extraction 220 s, swap 11 s, repair to the placed database 1,104 s. The detailed route at 14
threads, with its limit of 64 iterations (flow/settings/route.tcl), by iteration:

.. code-block:: text

   iteration   violations after   time
   0           69,222             26 min 44 s
   1           15,812             24 min 38 s
   2           12,158             17 min  8 s
   3            4,136             14 min 51 s
   4 to 10      2,438 to 252      27 min in all
   11 to 17       211 to 66       62 min in all
   18 to 27        39 to 4        23 min in all
   32               1 (M3 metal spacing), and 1 through iteration 52
   43, 46           1             15 min each (stubborn tiles)
   53               1             over 50 min at 90 % when this was written

Iterations 0 to 27 took 3 hours 15 minutes; the frozen design's whole detailed route (r89) took
2 hours for 28. From iteration 32 the route held one M3 metal spacing violation, and each
stubborn-tile iteration spent 15 minutes or more on it with 3 of the 14 threads busy. The
route had run 5 hours 10 minutes, the last 50 minutes in iteration 53 at 90 %, when this
record was written, and had not written its routed database, so the ECO's final views, GDS, sign-off (``signoff run
signoff/vlu_eco.toml``), ``make check-banned``, ``make check-macros`` and ``make check-vt``
on the ECO have not run, and ``make signoff`` has not been seen to finish. Where the violation
lies has not been read: the router writes its DRC report only at the end.
