=================
Integration notes
=================

Bukoba-VLU is delivered as one flat hard block, level ``vlu``, with no hierarchy below it. You
place it once for each performance core. Its ports, registers and protocol rules are in
:doc:`interface`, and its floorplan and clocking in :doc:`specification`.

Hand-off views
==============

The Makefile builds all these views from a clean checkout with the installed tools, with
the top's default of ``LANES`` = 4.

================  ===========================================================================
View              Contents
================  ===========================================================================
GDS               the routed block with its 12 macros
LEF               the abstract, with pins on M4 to M7 and the supply pins on M9
Liberty           the block's timing model at the SS and FF corners
netlist           the routed gate-level Verilog, scan chains included
SPEF              the extracted parasitics at each corner
SDC               the block's constraints for the ``func`` and ``shift`` modes
================  ===========================================================================

The macros have a Liberty view at the typical corner only, so each path through them in the
block's Liberty is an estimate.

Clocks, resets and scan
=======================

``clk`` (800 MHz) enters at the middle of the west edge and ``pclk`` (100 MHz, asynchronous to
``clk``) in its south-west part. The block's clock trees start at these pins and their
insertion delay is in the Liberty view, so you balance the chip's trees to the pins.

``rst_n`` and ``preset_n`` are asynchronous active-low inputs that are synchronized inside the
block. Hold each low for at least 3 cycles of its own clock, with the clock running. The L1
must be reset by the same ``rst_n`` and keep the same rule. Each reset may be applied alone,
and the interface states what each one drops.

``scan_en`` must be held low in functional operation. In scan shift, both clocks run at
100 MHz, ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains on ``clk``, and
``scan_in[16]`` and ``scan_out[16]`` the chain on ``pclk``.

Port budgets
============

Every port is registered at the block edge except ``l1_req_valid``, which is the request
queue's head flop ANDed with a credit formed from flops inside the block. The budgets in
:doc:`interface` count from the mean clock arrival at the block's port registers, and they
assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output sees a 4 fF load.
If your driver is weaker or your load is larger, the block's Liberty view gives the real
arrival and required times. The cache ports leave the cache most of the cycle, so keep the L1
next to the north edge and the register file next to the south edge.

Obligations of the L1
=====================

The L1 must keep the rules of :doc:`interface`, section Obligations of the cache. In short, it
answers each accepted request once and in order without backpressure, names an MSHR in a
fill notice only after its first miss response, reports no miss for an MSHR after its fill
notice, does not reuse an MSHR before its fill notice, and sends each fill notice it owes. It
needs to hold no more requests than the interface's limit of outstanding requests.

Power
=====

The supply pins are on M9. The block keeps its static drop within 2.5% of the supply on each
rail by itself. This is the block's share, and the chip grid must fit its own drop on top.
