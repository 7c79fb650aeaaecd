Static IR drop
==============

The full sign-off of run r24 failed static IR drop on both rails, worst at the macro of merge
bank 6:

.. code-block:: text

   fail drop/VDD: 3.778 % (at most 2.5), 26.4 mV at u_merge.g_bank[6].u_sram.u_macro (165.812, 50.64)
   fail drop/VSS: 3.6227 % (at most 2.5), 25.4 mV at u_merge.g_bank[6].u_sram.u_macro (165.812, 50.64)
   note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

The analysis runs at the typical corner, 0.7 V, so the limit is 17.5 mV. Each macro draws
5.96 mW, its Liberty power on the workload (4.46 mW) plus the specification's 1.5 mW, which
makes 8.5 mA a macro and 72 mW of the block's 102 mW.

Method
------

A full rebuild takes hours, so every grid below was judged on a copy of the routed database of
r24. A scratch session removed the supply special wires and pins of VDD and VSS, and
``flow/pdn.tcl`` built the grid again on it, with the signal wires of r24 left in place. The
result was judged by ``signoff run signoff/vlu.toml --only ir`` on that copy, which also reruns
the workload's power. The signal wires do not enter a static drop analysis, but the new straps
overlap some of them, so these databases are good for nothing else.

=====  ==================================================================================
Run    Grid
=====  ==================================================================================
G1     the grid of r24, built again by the same settings, to check the method
G2     the new mesh, with two VDD and three VSS macro straps of 0.216 µm at a 2.16 µm pitch
G3     the new mesh, with three or four macro straps a net of 0.216 µm at a 1.8 µm pitch
=====  ==================================================================================

G1 gave 3.778% and 3.6227%, the figures of r24. ``flow/pdn.tcl`` was that of commit 4e31849
in all three.

Cause
-----

``scripts/ir_drop_levels.py`` reads the analysis' current map and, with the resistance of
each segment from the supply shapes (``scripts/supply_shapes.tcl``), walks from the M9 pins
down to a terminal and splits its drop by level. Its walk reads 27.9 mV at the worst macro of
r24, 1.5 mV above the tool, because the current map does not show how the analysis joins a
macro terminal to its rails. Both scripts run on the folders of a sign-off run:

.. code-block:: text

   SUPPLY_DB=RUN/layout/final.odb SUPPLY_SHAPES=shapes.txt openroad -no_init -exit scripts/supply_shapes.tcl
   scripts/ir_drop_levels.py RUN/ir VDD shapes.txt [--instance NAME]

The voltage map itself shows the macros far above the rest:

=============================  ===========  ==========
Terminals (r24, VDD)           Worst        Mean
=============================  ===========  ==========
12 macros                      26.5 mV      21.4 mV
cells within 5 µm of a macro   16.4 mV      8.8 mV
other cells                    15.3 mV      5.2 mV
=============================  ===========  ==========

The split of the worst macro's path (VDD):

============================  ==============  =========
Level                         Drop            Share
============================  ==============  =========
M4 rails, V4                  2.4 mV          9%
M5 macro straps, V5           3.9 mV          14%
M6 straps                     12.0 mV         43%
V6, M7                        5.7 mV          20%
V7, M8, V8                    4.0 mV          14%
total                         27.9 mV
============================  ==============  =========

The drop builds up along M6. The macro's straps reach five M6 straps, but M7 stood only
every 21.6 µm, so the current ran up to 10.8 µm along a 0.288 µm strap (1.32 Ω/µm). The lines
of the current map at the worst macro show 1.6 to 1.7 mA on each M6 segment between bank 6
and the M7 strap at x 156.4:

.. code-block:: text

   M6,156.4480,51.6570,M6,159.2520,51.6570,1.744e-03
   M6,159.2520,51.6570,M6,162.4240,51.6570,1.615e-03

M7 then ran up to 10.8 µm to an M8 strap, and M8 as far to an M9 pin. Cells beside the
macros read 16.4 mV at worst against 15.3 mV elsewhere, so the core straps that the macro
halos cut added little. VSS showed the same picture (27.1 mV by the walk, 49% of it on M6 and
M7 and 31% on the macro straps and their vias).

Fix
---

The mesh follows the straps below it, so that no current runs more than 2.7 µm along M6 or
M7: M7 (0.544 µm) and M8 (1.6 µm) at a pitch of 5.4 µm, and M9 (1.6 µm) at 10.8 µm, which
gives 18 supply pins a net. Over the macros, the straps are 0.216 µm wide, so each M6 crossing
has 4 cuts instead of 2, and G3 sets their pitch to 1.8 µm, so that each macro has at least
three straps a net, with one pair beside the centre of its M4 rails. The core straps on M5 and M6 are
unchanged. The specification (Power grid) derives the pitches from a budget of 7 mV and gives
the tracks that the grid takes: 26.6% of M7 instead of 6.8%, and about the same as before on
M2 to M6.

Results
-------

===============================  ==================  ==================  ==================
Figure                           G1 (grid of r24)    G2                  G3
===============================  ==================  ==================  ==================
VDD worst drop                   26.4 mV, 3.78%      5.53 mV, 0.79%      5.54 mV, 0.79%
VSS worst drop                   25.4 mV, 3.62%      5.97 mV, 0.85%      5.97 mV, 0.85%
VDD average drop                 5.52 mV             0.57 mV             0.57 mV
worst macro, VDD                 26.5 mV, bank 6     5.04 mV             3.91 mV
worst macro, VSS                 25.4 mV, bank 6     4.21 mV             4.00 mV
supply pins a net                9                   18                  18
===============================  ==================  ==================  ==================

In G3 the worst terminals are cells, not macros:

.. code-block:: text

   pass drop/VDD: 0.79214 % (at most 2.5), 5.54 mV at clkbuf_1_1_0_u_xbar.g_bank[0].gated_clk (132.948, 54.27)
   pass drop/VSS: 0.85271 % (at most 2.5), 5.97 mV at u_replay.g_bank[0].u_sram_lo.u_macro_wclk_buffer (39.204, 119.88)

Both are clock buffers beside a macro, where the rows are short and fed from one side. The
walk puts 4.3 mV of the VDD one on its M1 and M2 rails and V1, at the 4 mV that the
specification allows a cell's rails, and less than 0.5 mV on the mesh. At bank 6 the walk now
reads 5.3 mV (1.4 mV above the tool), 1.8 mV of it on M6.

``flow/pdn.tcl`` with the settings of G3 also ran on a copy of the floorplan database of r24,
as the flow runs it: the core grid and the 12 macro grids were inserted, with no PDN warning or
error, and both nets were reported connected.

Not checked
-----------

* The routed result. The new M7 straps take tracks from signals, the wider macro straps take
  M5 over the macros, and placement, routing and timing come only with the next full flow.
* DRC of the new grid (the V6 to V8 cut spacing, M8 and M9 wide-metal spacing). The cut
  pitches are those of r24, whose DRC passed on 52 of 260 windows.
* The drop at the level above. The analysis feeds every M9 pin at the ideal supply, and
  doubling the M9 pins also doubled its feed points. The block keeps under 1% so that the core
  and chip grids have the rest.
* The CI flow and the floorplan check were not run on these settings.

The sign-off row for IR drop in signoff/pending no longer has anything failing under it, so
both G2 and G3 read FAIL on ``pending/drop/*`` until it is removed. The macro power is an
estimate, and the analysis adds the specification's 1.5 mW to each macro's Liberty power
rather than taking 1.5 mW in all.
