Floorplan check on bad inputs
=============================

The floorplan check reads the placed database and the flow's settings and holds
both to the floorplan and scan targets. It passed on the placed design, and it
was made to fail twice on purpose.

Wrong setting
-------------

In a scratch copy of the repository, the macro halo in the floorplan settings
was changed from 2.0 to 1.0 um, and the check was run on the unchanged placed
database (``CHECK_DB=build/vlu/4_place.odb``):

.. code-block:: text

   FAIL settings.halo: macro halo 1.0 um, target 2.0
   PASS keepout.halo: 0 cells inside a halo
   FLOORPLAN CHECK FAIL: 1 failed

The exit status was 1.

Wrong macro
-----------

In a copy of the placed database, merge bank 1 was turned from MY to R0 in a
scratch session. The macro then faces west and no longer abuts bank 0:

.. code-block:: text

   FAIL macros.merge_pair0: banks 0 and 1 R0 R0, back to back: 0
   FAIL keepout.halo: 957 cells inside a halo ...
   FAIL keepout.channels: 2 channels under 14.0 um {u_merge.g_bank[0].u_sram.u_macro east 8.36 um} ...
   FAIL pins.write_lanes: 64 write data pins outside their bank ...
   FLOORPLAN CHECK FAIL: 4 failed

The exit status was 1. A database that does not exist also stops the check
with an error and exit status 1.

Not covered
-----------

Scan chains are not stitched at this stage, so the check holds every flop to a
scan flop with its enable from ``scan_en``, and not yet to chain order or
length.
