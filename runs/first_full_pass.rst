First full pass: global route, detailed route, ECO and sign-off
===============================================================

Runs r19 to r24 took the placed design of r15's netlist through every stage to GDS and ran
the sign-off command in full. The netlist, floorplan, scan chains and clock tree are those
of r15. The clock tree database of commit 28f8723 repeated r15's figures exactly (+1.6 ps
setup and +2.7 ps hold on placement parasitics, 7,382 hold buffers), and global route
repeated the figures of its first run in an earlier session, since the stages run at a fixed
thread count.

Global route (r19)
------------------

r16 had left the second global route with -50.8 ps of setup and -27.0 ps of hold, because
its repairs ran only on the first route's parasitics. The stage now repairs a last time on
the second route's parasitics: slew and setup first, then hold, but only while at most 400
hold endpoints miss (``last_hold_endpoint_limit``), since each hold buffer then reroutes its
nets. The first hold repair keeps 50 ps of setup slack (``hold_setup_margin``), which r16
showed was lost between the repairs and the second route.

.. code-block:: text

   Finished global route at 196 s
   [INFO RSZ-0032] Inserted 763 hold buffers.
   Finished second global route at 695 s
   worst slack max -48.9
   worst slack min -22.3
   Slew violations before the last repair: 475
   [INFO RSZ-0099] Repairing 33 out of 33 (100.00%) violating endpoints...
   Hold endpoints missing on the second route's parasitics: 369
   [INFO RSZ-0032] Inserted 1187 hold buffers.
   Finished last global route at 1467 s
   worst slack max -47.6
   worst slack min -10.2
   tns max -1441.8
   Design area 14512 um^2 63% utilization.
   Global routing cells over capacity: 0

The ``l1_req_ready`` group, which r16 missed by 50.8 ps, now meets. The worst setup path
runs from ``u_probe.read_pointer`` into ``ext_lane_data`` (-47.6 ps, 15 endpoints), with a
launch clock of 455 ps against a capture at 372 ps. On placement parasitics the same path had
+82.7 ps. Hold misses by 10.2 ps at the ``l1_rsp_data`` inputs, and 8 pins exceed the slew
limit, up to 349 ps, most on one long BUFx3 net. The report's groups that start at
``scan_en`` are artifacts of the flow's SDC, which leaves the enable free so that shift
paths get hold repair; the func mode holds it low.

This is short of "timing nearly met", but the remaining misses are in groups that the flow's
repairs had already worked on, and detailed routing was started to see the whole pass.

Detailed route (r20)
--------------------

``make route`` at 14 threads routed r19's database with no violation left after seven
iterations, and check_antennas found nothing:

.. code-block:: text

   iteration     0       1       2       3      4     5    6
   violations    46,966  14,024  12,151  1,252  112   5    0
   minutes       35.5    41.6    37.3    21.4   5.9   1.6  0.6   (pin access 6.3)

   Total wire length = 841221 um.
   Total number of vias = 1105433.
   [INFO ANT-0002] Found 0 net violations.
   8_route 9100.58 s, 32525060 kB

The stage took 2 h 32 min with a peak of 32.5 GB, and the first three iterations took
1 h 55 min of it. Where their violations lay was not read. A first route of the same
database on another machine had ended with no violation after ten iterations in 93 minutes,
so the router's result and run time are not repeatable between machines even at a fixed
thread count.

Routed timing (r21)
-------------------

``flow/extract.tcl`` extracts the routed database with the kit's RC rules in a session of its
own and reads the SPEF for both corners (313 s). Timing is much worse than at global route:

===============================  ==============  ==================
Figure                           global route    extracted (r21)
===============================  ==============  ==================
Setup WNS at SS (func)           -47.6 ps        -148.6 ps
Setup TNS                        -1,442 ps       -16,606 ps
Failing setup endpoints                          464
Hold WNS at FF                   -10.2 ps        -14.1 ps (11 endpoints)
Pins over the slew limit         8               3,152
Pins over the capacitance limit  0               0
===============================  ==============  ==================

.. code-block:: text

   slack_ps endpoints  startpoint                                      endpoint
     -148.6         6  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]  replay_entry[*]
     -140.4        12  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]  u_replay.g_bank[*].u_sram_hi.u_macro/raddr_in[*]
     -115.8        46  u_probe.read_pointer[*]                         ext_lane_data[*]
     -113.8        74  u_replay.fill_mshr[*]                           u_replay.g_bank[*].ready[*]
      -85.2       211  u_replay.g_bank[*].ready[*]                     u_replay.g_bank[*].g_select[*].older_than[*]
      -53.7         8  u_dispatch.read_select                          u_agen.a1_offset[*][*]
       -7.6         7  l1_req_ready                                    u_probe.queue_record[*][*]

The worst path is the wakeup loop from a fill notice copy through the MSHR compare, the
ready update and the oldest-ready select into the replayed entry's index. Single-fanout
nets of the select's OR tree carry 14 to 18 fF, driven by x1 cells at slews of 130 to
230 ps:

.. code-block:: text

     1   17.3  183.1  122.4 1060.9 v _066699_/Y (OAI22x1_ASAP7_75t_SL)
     1   14.6  128.2  133.3 1194.2 v _066700_/Y (OR4x1_ASAP7_75t_SL)
     3   18.4  227.3   97.1 1435.7 ^ _066708_/Y (NOR2x1_ASAP7_75t_L)
                            -148.6   slack (VIOLATED)

A probe in an earlier session compared the extracted capacitance of 2,081 nets with the
flow's estimate from the platform's layer RC, and found the extracted wire capacitance 25%
higher (the probe's script is not kept). Every repair before routing therefore sized the
loop for lighter wires than it has. The fix belongs ahead of routing: calibrate the flow's
layer RC against the extraction rules, so that placement and global-route repairs see the
routed delays, and give the select tree's long nets stronger drivers there.

ECO (r22, r23)
--------------

``flow/eco.tcl`` repairs the routed database on its own SPEF: slew and capacitance, then
setup with ``scan_en`` held low, then hold with a 5 ps margin. Unchanged cells are locked
while the new and resized ones are legalized, the nets whose pins changed lose their wires,
and the router takes them again.

A first attempt (r22), in an earlier session on that session's route of the same database,
inserted 315 buffers on 271 nets and made 157 resizes (44 larger cells, 113 to a faster Vt)
and 295 hold buffers, which changed 1,511 nets. Its setup repair reported setup met
(+0.2 ps), but the nets that the buffers create carry no parasitics until the next
extraction (EST-0027). Its detailed route stopped at 80% of the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay.g_bank[0].g_select[32].older_than[29]$_SDFF_PN0_/SE does not have access point

on the scan enable pin of an age-matrix flop. The stage now clears the wires of the net that
the router names and routes again, up to four times.

The second attempt (r23, ``make eco`` on r20's database, commit 0aacc68) found 464 setup
and 11 hold endpoints, 3,152 slew and no capacitance violations on the routed SPEF:

.. code-block:: text

   [INFO RSZ-0034] Found 272 slew violations.
   [INFO RSZ-0038] Inserted 318 buffers in 272 nets.
   Slew and capacitance violations left: 99 and 0
   [INFO RSZ-0094] Found 343 endpoints with setup violations.
   [INFO RSZ-0051] Resized 123 instances: 43 up, 0 up match, 0 down, 80 VT
   worst slack max 0.2
   [INFO RSZ-0032] Inserted 314 hold buffers.
   Cells held in place: 76281
   Nets changed by the ECO: 1464

The setup repair again believes itself done (+0.2 ps) because the 318 new nets carry no
parasitics, so its result is only known after extraction.

Its detailed route at 8 threads stopped after 54 minutes, at about 90% of the first
iteration with 17,054 violations counted, on the same pin as r22:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay.g_bank\[0\].g_select\[32\].older_than\[29\]$_SDFF_PN0_/SE does not have access point
   Cleared the wires of 1 nets after DRT-1231, route attempt 2
   [INFO DRT-0165] Start pin access.

The stage cleared that net's wires and began its second attempt in the same session, which
was stopped unfinished to free the machine, so r23 has no routed result. Since the
router stops at the first such pin after most of an iteration, each attempt costs about an
hour at this size. The next try should clear, before the first attempt, the wires of every
net on a cell beside a new or moved cell, and restart from 8_eco_placed.odb.

The stage also showed a fault in the Makefile: ``make routed-picture`` depends on the final
GDS, whose default source is the ECO, so starting it while ``make eco`` ran started a second
ECO session on the same files. It was stopped after 37 minutes, and the first session's log
lost its opening lines to the second's. ``make routed-picture`` now draws whatever GDS is
built and rebuilds nothing.

Sign-off (r24)
--------------

The full ``signoff run signoff/vlu.toml -j 6 --record`` (commit 88a0fc0) judged the routed
database before its ECO, written by ``make FINAL_FROM=8_route final gds`` (now the
default), while the ECO ran beside it.

=============  ======  ==========================================================
Check          Result  Figure or note
=============  ======  ==========================================================
lock           PASS
placement      PASS    4 of 4 items
size           PASS    2 of 2 items
structure      PASS    7 of 7 items
grid           PASS    7 of 7 items
macros         PASS    7 of 7 items
design         PASS    14 of 14 items
crossings      PASS    8 of 8 items
equiv          PASS    6 of 6 items, with scan_en = 0
lvs            PASS    7 of 7 items; the macro is a black box with its LEF pins
parasitics     PASS    3 of 3 items
electrical     FAIL    7 of 13 items; slew at every corner in both modes
corners        PASS    11 of 11 items
slack          FAIL    31 of 36 items; setup func SS, hold TT and FF in both modes
coverage       PASS    3 of 3 items
power          PASS    4 of 4 items; 102 mW in the IR drop session's log
bench          PASS    16 of 16 items
ir             FAIL    0 of 2 items; 3.78% on VDD, 3.62% on VSS
routing        PASS    6 of 6 items
rtl            PASS    6 of 6 items
gatesim        PASS    24 of 24 items
drc            PASS    3 of 3 items; 52 of 260 windows, 35,202 markers in 17
                       rules that stock blocks break too
mutants        PASS    28 of 30 and 17 of 20
exceptions     PASS    3 of 3 items
clocks         FAIL    14 of 16 items; clock slew at TT in both modes
constrained    PASS    19 of 19 items
sdc            PASS    21 of 21 items
goals          PASS    2 of 2 items
antenna        N/A     the kit has no antenna rules
levels         N/A     no hardened block
faults         N/A     no fault is listed
record         N/A     the run wrote runs/signoff.csv, the first record
=============  ======  ==========================================================

.. code-block:: text

   SIGNOFF FAIL vlu (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 88 minutes, most of it in the timing audit behind the clocks, sdc, constrained
and exceptions checks (about 70 minutes for each mode at SS, one port at a time). Its
figures include 102.08 mW of power on the workload, 11,600 µm² of cell area and 841,220 µm
of wire. The verdict is FAIL and not OPEN because the clock slew items were not yet in
signoff/pending when the run ended; they are now, so every failing item stands there.

What failed, and why:

* ``slack``: setup in func at SS misses by 148.6 ps on 518 of 29,498 endpoints (16.99 ns in
  all), the wakeup loop of r21. Hold misses at FF on 9 endpoints, in both modes: by 9.0 ps from
  ``l1_rsp_data[26]`` into ``u_extract.response_word[26]``, and by 1.8 ps or less on eight
  register-to-register paths (the worst from ``u_dispatch.entry_index`` into
  ``u_retire.entry_data``). At TT only the ``l1_rsp_data[26]`` path misses, by 0.5 ps. The
  flow's last hold repair ran on global-route parasitics and already left -10.2 ps at the
  ``l1_rsp_data`` inputs (r19).
* ``electrical``: 3,128 pins exceed the 320 ps slew limit at SS (up to 460 ps), 593 at TT
  and 468 at FF, the same in both modes, on routed nets that the repairs before routing saw
  as lighter.
* ``clocks``: the clock slew at TT is 75.0 ps, against 60 ps, at the clock pins of five
  ``u_merge.xbar_data`` flops, in both modes. The clock tree stage had already shown 72.8 ps
  at four of them on placement parasitics. The port registers of ``clk`` lie within the
  sign-off limit of the mean arrival (61.2 ps at SS, from ``u_dispatch.entry_index[948]``,
  against 62.5 ps), but not within the 30 ps that the clock tree stage aims at.
* ``ir``: the static drop is 26.4 mV (3.78%) on VDD and 25.4 mV (3.62%) on VSS, against 2.5%,
  worst at the macro of merge bank 6 (165.8, 50.6 µm), with 1.5 mW for each macro. The
  average drop is 5.5 mV. The cause has not been analysed yet.

The project's own checks on the same database all passed:

.. code-block:: text

   FIGURE slvt_percent 4.22 (limit 28)                     make check-vt
   SCAN SHIFT PASS                                         scripts/scan_shift_sim build/vlu/9_final.odb
   RESET X PASS                                            make check-reset-x
   PASS utilization: synthesized 11957.9 um2 over a core of 22993.9 um2 is 52.0%
   FLOORPLAN CHECK PASS                                    make check-floorplan

The mutant check caught 28 of 30 and 17 of 20 mutants, as in r17. The survivors are 9 and 23
of the first set and 95, 107 and 109 of the second, the reset values and reset controls that
runs/function_checks.rst lists.

What follows
------------

* Calibrate the flow's layer RC to the extraction rules, so that the repairs at placement,
  the clock tree and global route see the routed delays, and run the pass again.
* Judge the ECO after extraction. Its setup repair cannot see the delay of the nets that it
  creates, so setup needs a second ECO round or the calibration above.
* Find the cause of the IR drop at the merge banks from the drop map that the run writes (build/signoff/vlu/ir/VDD.voltage.csv).
* Give the five ``u_merge.xbar_data`` clock pins a faster edge in the clock tree stage.
