=================
Integration notes
=================

Bukoba-VLU is delivered as one flat hard block, level ``vlu``, with no hierarchy below it. You
place it once for each performance core. Its ports, registers and protocol rules are in
:doc:`interface`, and its floorplan and clocking in :doc:`specification`.

Which design to take
====================

Two designs share the same outline, macros and pins. The frozen design ``vlu`` is the one
that the RTL and flow scripts build. The kit-update ECO design ``vlu_eco`` is made from it by
script for the late kit release, with its own build folder and sign-off configuration. Take
``vlu_eco`` once its sign-off passes, and until then the frozen design ``vlu``. Neither is
signed off yet, so timing taken from either view set can change. The cell name in every view
is ``vlu`` for both designs.

Hand-off views
==============

``make views`` writes the views of a finished build into its ``views`` folder, and
``make views BUILD=folder`` does the same for another build, such as the ECO's. It reads the
final database, its extraction and its GDS, and rebuilds nothing. It ends with the view check
(``make check-views`` alone), which holds the pins of the abstract, of each timing model and
of the netlist to the ports of the RTL top, bus bits and directions included, and reads each
mode's SDC on the netlist in a fresh timer session. The check fails on a missing view, a
missing or extra pin, or any warning from the timer. On the final database of run r20 the
target took 14 minutes, most of it in the two SDC sessions, which read the parasitics at all
three corners.

====================  ================================================================
File                  Contents
====================  ================================================================
``vlu.gds``           the routed block with its 12 macros, as streamed by ``make gds``
``vlu.lef``           the abstract: signal pins on M4 to M7, supply pins on M9, and one
                      obstruction a layer
``vlu.v``             the routed gate-level netlist, scan chains included, without
                      filler, decap and tap cells
``vlu_SS.lib``        the timing model at SS (0.63 V, 100 C)
``vlu_TT.lib``        the timing model at TT (0.7 V, 25 C)
``vlu_FF.lib``        the timing model at FF (0.77 V, 0 C)
``vlu_SS.spef``       the extracted parasitics for SS
``vlu_TT.spef``       the extracted parasitics for TT
``vlu_FF.spef``       the extracted parasitics for FF
``vlu_func.sdc``      the block's constraints in the ``func`` mode, stand-alone
``vlu_shift.sdc``     the block's constraints in the ``shift`` mode, stand-alone
====================  ================================================================

Timing models
-------------

Each timing model is written in a timer session of its own, with only that corner's cell
Liberty and parasitics loaded. In a session with several corners, the fast model takes the
slow corner's clock-to-output, and that would hide hold misses at the chip level.

The models describe the ``func`` mode, with ``scan_en`` held low. The clocks are propagated
through the block's own trees, so each clock pin carries its insertion delay as minimum and
maximum clock tree path arcs, each input a setup and a hold constraint against its clock, and
each output its clock-to-output delay as a table over a load of 1.44 fF to 92 fF. The models
are written without port drivers, because a driver on ``clk`` would be counted into every arc,
and without derates, so apply your own drivers and OCV at the chip level. The inputs are then
taken at an ideal transition. ``scan_in`` keeps its hold constraint, since a scan flop checks
hold on its scan input in every mode. Shift-mode timing is not in the models, so time it on
the netlist with ``vlu_shift.sdc`` and the parasitics.

The macros have a Liberty view at the typical corner only, so each path through them in every
model is an estimate.

Parasitics
----------

The three SPEF files are one extraction of the final database, written once for each corner,
because the ASAP7 kit has a single set of extraction rules. The ECO's build extracts with the
updated rules of the kit release, so its files carry the added wire capacitance.

Constraints
-----------

Each SDC is the mode's constraints as the timer read them on the final database, written out
with every port named. Nothing in them is sourced or called, so any timer can read them after
the cells' Liberty (times in ps, capacitances in fF). The port delays count from the clock pin
of one register of the block (``-reference_pin``), chosen as the register nearest the mean
clock arrival at all three corners. Each file begins with the timing exceptions of the
block's constraints and their reasons.

Pins
====

Every signal pin is a rectangle 0.4 µm deep at the die edge, and the die is 196.128 µm by
124.200 µm. Vertical pins alternate between M5 and M7 where two layers are listed.

===========  ===============================================  ==========  ===================================
Edge         Ports                                            Layers      Place
===========  ===============================================  ==========  ===================================
north        ``l1_rsp_data``                                  M5, M7      in bit order, bits 0 to 255 west of
                                                                          the western replay macro pair and
                                                                          256 to 511 east of the eastern one
north        ``l1_req_*``, ``l1_rsp_valid``, ``l1_rsp_hit``,  M5, M7      at the centre, between the two
             ``l1_rsp_mshr``, ``l1_fill_*``                               replay macro pairs
south        ``vrf_wr_data``, ``vrf_wr_be``                   M5          64 data bits and their 8 byte
                                                                          enables under each merge bank
south        ``dsp_index``, ``dsp_base``, ``dsp_stride``      M7          spread along the edge, base and
                                                                          stride towards the centre
south        ``dsp_valid``, ``dsp_ready``, ``dsp_ew64``,      M5, M7      at the centre, between merge
             ``dsp_gather``, ``dsp_mask``, ``dsp_vd``,                    banks 3 and 4
             ``vrf_wr_valid``, ``vrf_wr_ready``,
             ``vrf_wr_vd``
west         ``pclk``, ``preset_n``, ``apb_*``                M4          the southern 40% of the edge
west         ``clk``, ``rst_n``, ``scan_en``                  M4          at mid-height
west         ``scan_in``, ``scan_out``                        M6          along the whole edge, in pairs
===========  ===============================================  ==========  ===================================

The abstract blocks M1 to M9 over the routed area with one rectangle a layer, so you can't
route over the block. M8 and M9 carry only the block's grid.

Clocks, resets and scan
=======================

``clk`` (800 MHz) enters at the middle of the west edge and ``pclk`` (100 MHz, asynchronous to
``clk``) in its south-west part. The block's clock trees start at these pins and their
insertion delay is in the timing models, so you balance the chip's trees to the pins.

``rst_n`` and ``preset_n`` are asynchronous active-low inputs that are synchronized inside the
block. Hold each low for at least 3 cycles of its own clock, with the clock running. The L1
must be reset by the same ``rst_n`` and keep the same rule. At power-on, hold both low
together. After that each reset may be applied alone, and the interface states what each one
drops. The two may be released in either order, but after a core reset ``dsp_ready`` and new
requests stay low until the first configuration transfer from the APB domain has landed, so
the core waits for ``preset_n`` to be high.

``scan_en`` must be held low in functional operation. In scan shift, both clocks run at
100 MHz and each chain shifts from its ``scan_in`` bit to its ``scan_out`` bit. Every scan flop
passes its inverted output to the next, so a chain of odd length delivers its input
complemented.

=======  ========  ===================
Chain    Clock     Flops
=======  ========  ===================
0 to 15  ``clk``   858 or 859 each
16       ``pclk``  312
=======  ========  ===================

Port budgets
============

Every port is registered at the block edge except ``l1_req_valid``, which is the request
queue's head flop ANDed with a credit formed from flops inside the block. The budgets in
:doc:`interface` count from the mean clock arrival at the block's port registers, and they
assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output sees a 4 fF load.

================================  ===========  ==============  ====================
Ports                             Edge         Budget outside  Shift mode
================================  ===========  ==============  ====================
cache request and response        north        810 ps          4 ns
fill notice                       north        690 ps          4 ns
dispatch                          south        560 ps          4 ns
register-file write               south        625 ps          4 ns
APB                               west         4 ns            4 ns
scan                              west         500 ps          4 ns
================================  ===========  ==============  ====================

If your driver is weaker or your load is larger, the timing models give the real arrival and
required times. The cache ports leave the cache most of the cycle, so keep the L1 next to the
north edge and the register file next to the south edge.

Obligations of the L1
=====================

The L1 must keep the rules of :doc:`interface`, section Obligations of the cache. In short, it
answers each accepted request once and in order without backpressure, names an MSHR in a
fill notice only after its first miss response, reports no miss for an MSHR after its fill
notice, does not reuse an MSHR before its fill notice, and sends each fill notice it owes. It
needs to hold no more requests than the interface's limit of outstanding requests.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block's grid, 1.6 µm wide
over the height of the core, with VDD and VSS alternating. The grid of the present flow has 18
a net at a pitch of 10.8 µm (:doc:`specification`, section Power grid). The views of run r20
were built on the earlier grid and have 9 a net. Connect every strap.

The static drop limit is 2.5% of the supply on each rail, and it covers the whole path from
the chip's supply to each cell, so the drops of the chip grid, the core grid and the block add
up. The block's planned share is 1% (7 mV at 0.7 V), which leaves the rest to the levels above.
Its measured share on the present grid is still open. The last full measurement, run r24 on
the earlier grid, read 3.78% on VDD, and the present grid has not yet been analysed on a routed
build. The analysis feeds every M9 pin at the ideal supply and adds an estimated 1.5 mW to
each macro.
