Reset and threshold checks
==========================

Two short checks cover targets that ``signoff`` does not measure. ``make
check-reset-x`` simulates the RTL in four states and looks for an unknown
control output after reset, and ``make check-vt`` holds the SLVT share of a
database's standard cells to the specification's 28%. Each was run on the RTL of
commit ea364ea and then on a bad input, on which it failed with exit status 1.

Four-state reset simulation
---------------------------

``scripts/check_reset_x`` compiles the RTL as design.json lists it with Icarus
(``iverilog -g2012``), which reads it without changes. The macros use
model/fakeregfile_64x64.sv and the clock gates the latch model in tests/scan/.
Every register and macro row starts unknown. The testbench
(tests/reset_x/vlu_reset_x_tb.sv) holds ``rst_n`` low for 8 ``clk`` cycles and
``preset_n`` for 4 ``pclk`` cycles, releases both, and then runs about 240
idle cycles with APB writes and reads, 10 loads (strided, gather, negative
stride, an all-zero mask) against a cache model that misses the first request
to every odd line, and idle cycles to cycle 600. ``l1_req_ready`` and
``vrf_wr_ready`` drop now and then.

From the first cycle after each reset, as the interface's section Resets
defines it, these outputs are sampled in the middle of every cycle of their
clock and must be 0 or 1:

=========  ===============================================================
Clock      Outputs
=========  ===============================================================
``clk``    ``dsp_ready``, ``l1_req_valid``, ``l1_req_line``,
           ``vrf_wr_valid``, ``vrf_wr_vd``, ``vrf_wr_be``, ``scan_out[15:0]``
``pclk``   ``apb_pready``, ``apb_pslverr``, ``scan_out[16]``
=========  ===============================================================

``vrf_wr_data`` and ``apb_prdata`` are data buses and are not checked. The run
also fails if no output was unknown before the reset (a simulator that starts
at zero would prove nothing), if any load fails to retire, or if the ``LOADS``
counter and ``STATUS`` read back wrong. It takes about 3 s.

.. code-block:: text

   Both resets over by cycle 54, valid or ready unknown in 2 cycles before
   FIGURE reset_x_unknown_samples 0
   Sampled 649 clk and 76 pclk cycles after reset, 51 requests, 15 misses, 15 fills, 10 of 10 loads retired
   RESET X PASS

For the bad input, the RTL was copied to build/h_signoff/rtl_bad and the reset
of the output queue's valid flops (``entry_valid`` in ``vlu_retire``) was
removed. ``scripts/check_reset_x build/h_signoff/rtl_bad`` then gave:

.. code-block:: text

   X or Z on vrf_wr_valid in cycle 10: x
   X or Z on vrf_wr_valid in cycle 11: x
   Both resets over by cycle 54, valid or ready unknown in 9 cycles before
   Watchdog expired at cycle 4000 with 0 of 1 loads retired
   FIGURE reset_x_unknown_samples 7703
   RESET X FAIL

The first ten unknown samples are printed, and the figure counts them all. The
first load never retires, dispatch takes no second one, and the watchdog ends
the run.

SLVT share
----------

``scripts/check_vt DATABASE [MAX_PERCENT]`` reads the database in OpenROAD and
counts the standard cells by flavour. Fillers, decaps, taps and antenna diodes
are left out, because they would lower the share, and a cell of no known
flavour fails the check. ``make check-vt`` takes ``VT_DB``, by default
build/vlu/9_final.odb, and fails while that database does not exist.

On the placed database of the trial netlist (``LANES`` = 4):

.. code-block:: text

   L      59628 cells  94.70%
   SL      3335 cells   5.30%
   Logic cells 62963, physical cells left out 3508
   FIGURE slvt_percent 5.30 (limit 28)
   VT CHECK PASS

For the bad input, every third LVT cell of a copy of that database was swapped
to its SLVT twin in an OpenROAD session:

.. code-block:: text

   L      39752 cells  63.14%
   SL     23211 cells  36.86%
   FIGURE slvt_percent 36.86 (limit 28)
   VT CHECK FAIL

The unchanged database with a limit of 5% also fails (``slvt_percent 5.30
(limit 5)``), and so do a missing database and a limit that is not a number.

Utilization and outline
-----------------------

``scripts/check_floorplan.tcl``, which CI runs, already prints and checks both.
It divides the cell and macro area that the floorplan recorded from the
synthesized netlist by the core area, and holds it to 52% within half a point,
and holds the core's aspect ratio to 1.6 within 0.05. On the same placed
database:

.. code-block:: text

   PASS aspect: core 191.81 by 119.61 um, 1.604:1
   PASS utilization: synthesized 11929.3 um2 over a core of 22942.2 um2 is 52.0%

Not checked
-----------

The reset simulation applies each reset once, at the start. A reset in
mid-traffic and each reset alone are left to the testbench's ``core_reset`` and
``apb_reset`` runs, which are two-state. No check runs on the final database
yet, because it has not been built.
