Placed timing at LANES = 4
==========================

Three placements of the ``LANES = 4`` netlist closed the wakeup loop at the slow
corner (SS, 0.63 V, 100 C, 5% derates on cells and nets, 10% on the macros, 35 ps
of setup uncertainty, ideal clocks). Each ran ``make place`` on 8 threads.

Run r03: the first placement at LANES = 4
-----------------------------------------

The netlist of commit 8ff67a8 placed with global placement, repair_design and
detailed placement, and no setup repair. Every failing endpoint belongs to the
replay queue's wakeup loop:

.. code-block:: text

     slack_ps endpoints  startpoint              endpoint
       -354.1       128  u_replay.fill_mshr[*]   u_replay.g_bank[*].in_flight[*]
       -312.5       128  u_replay.fill_mshr[*]   u_replay.g_bank[*].ready[*]
       -168.7        12  u_replay.fill_mshr[*]   u_replay.g_bank[*].u_sram_hi.u_macro/raddr_in[*]

The worst path spends 306 ps getting the registered fill notice to its first
compare, through three levels of buffers (BUFx6f, BUFx10, BUFx24) that spread
one flop over the 512 compare inputs of both banks. The rest is the compare,
the 64-entry oldest-ready select and the in-flight update, mapped to SLVT OR4
and OR5 cells of x1 drive that drive up to 24 fF at 200 ps.

Run r04: setup repair on the same database
-------------------------------------------

``repair_timing -setup`` on r03's placed database (72 s) resized 329
instances, 251 of them to SLVT, and left a WNS of -17.3 ps and a TNS of -43 ps.
The fill notice still took 254 ps to reach its compares.

Run r05: fill-notice copies and setup repair in the flow
--------------------------------------------------------

Two changes followed from these paths:

- ``vlu_replay`` registers the fill notice four times, once for each half of
  each bank, so each copy feeds the compares of 32 entries. ``flow/synth.tcl``
  marks those registers ``keep``, since merging equal registers would undo it.
  The function is unchanged (all twelve bench runs pass).
- ``flow/place.tcl`` repairs setup in functional mode after repair_design and
  before legalization (a fifth of the failing endpoints, 100 passes).

===============================  ===========  ===========  ===========
Figure                           r03          r04          r05
===============================  ===========  ===========  ===========
Setup WNS at SS                  -354.1 ps    -17.3 ps     +5.7 ps
Setup TNS                        -38,488 ps   -43 ps       0 ps
Hold WNS, ideal clocks           23.7 ps      not run      23.4 ps
Cell area (utilization)          13,393 um2   not run      13,100 um2 (57%)
SLVT share of cells              5.1%         not run      5.3%
Standard cells, taps excluded    64,595       not run      62,596
Stage time                       1,052 s      72 s         808 s
===============================  ===========  ===========  ===========

The worst path of r05 ends at the read address of replay bank 1's upper
macro, with 5.7 ps to spare. The plan clocks the macros about 40 ps ahead of
the registers, which the clock tree has not yet done, so that path will need
about 35 ps more once it is built. The core is 191.8 by 119.6 um (1.604:1), and
the floorplan check passes on r05's database.

Not run: routing, the clock tree, hold repair, and timing at the fast corner.

Run r07: the CI placement of commit c67aa01
-------------------------------------------

Commit c67aa01 holds new probes off the request queue's last place in a cycle
with a registered fill notice. ``make ci`` on a clean clone placed it with the
same flow as r05. Synthesis mapped 60,761 logic cells (57,750 in r05) from RTL
that differs by one OR gate, so most of the difference is ABC's, not the RTL's.

.. code-block:: text

     slack_ps endpoints  startpoint                                       endpoint
         -1.8         1  u_replay.g_bank[*].g_half[*].fill_copy_mshr[*]   replay_entry[*]

===============================  ===========  ===========
Figure                           r05          r07
===============================  ===========  ===========
Setup WNS at SS                  +5.7 ps      -1.8 ps
Setup TNS                        0 ps         -1.8 ps
Hold WNS, ideal clocks           23.4 ps      23.5 ps
Cell area (utilization)          13,100 um2   13,459 um2 (57%)
SLVT share of cells              5.3%         5.0%
Stage time                       808 s        1,070 s
===============================  ===========  ===========

Both are within the target of -62 ps. The one failing endpoint is the same
wakeup-loop path as r05's worst, and the layout picture in the README is this
run's database.
