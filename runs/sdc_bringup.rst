Constraints and flow checks
===========================

The functional and shift constraints were first read on a trial netlist of the
right ports, 12 macros and about 60,000 cells, before the RTL was complete.
Each mode file sets its periods and port budgets and sources the shared file.

Bus patterns
------------

Every ``get_ports`` pattern of the form ``name[*]`` stopped the session:

.. code-block:: text

   Error: vlu_func.sdc, 16 stoi

A port bit such as ``apb_paddr[3]`` and a pattern such as ``l1_req_line*``
were read correctly, so the fault lies in OpenROAD's bracket parsing of a
wildcard bit. The constraints name every bus as ``name*`` instead. No port name
is a prefix of another interface's name, so the patterns match exactly the
same bits.

Unconstrained inputs
--------------------

``check_setup`` then reported two inputs without a delay:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.

These are ``rst_n`` and ``preset_n``, which were bounded by
``set_max_delay`` alone. Each now has an input delay of 40% of its own clock
as well, so the shift mode's budget for every port is met, and the bound and
the dropped hold check stay on the pin.

Open scan inputs
----------------

After the swap to scan flops the ``SI`` pins were left open until stitching.
They are now looped back from each flop's own ``QN``, so no scan input floats
and each is a timed endpoint. The stitching step replaces these loops.

Checks that fail
----------------

Each failure that CI must catch was planted once, the first three on the trial
design:

==================================================  =======================================================
Fault                                               Result
==================================================  =======================================================
``set_load 4 [get_ports l1_req_lines*]`` added      ``[WARNING STA-0366] port 'l1_req_lines*' not found``,
                                                    placement stops: ``reading ... gave warnings``
Register-file output delays removed                 ``There are 582 unconstrained endpoints``, placement
                                                    stops: ``check_setup found gaps in the constraints``
M2 to M5 grid connection removed                    ``[ERROR PSM-0069] Check connectivity failed on VDD``,
                                                    the power grid stage stops
Replay pair 1 centred at 0.99 of the core width     ``[ERROR MPL-0034] Cannot place ... outside of the
                                                    core``, the floorplan stage stops
Replay pairs centred at 0.35 and 0.37               ``[ERROR MPL-0041] ... Found overlap with other
                                                    macros``, the floorplan stage stops
==================================================  =======================================================

The last two were run on the real netlist in a scratch copy of the flow.

Early sign-off
--------------

``signoff run --early`` on the real design's power grid database passed lock,
placement (taps), exceptions, constrained and sdc, with 65,512 timed
endpoints and 9 exceptions. It noted that ``rst_n`` and ``preset_n`` are timed
by their ``set_max_delay`` alone, as intended.
