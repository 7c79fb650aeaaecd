Hold buffers by endpoint, and scan chains stitched by clock leaf
================================================================

Run r19 inserted 7,382 hold buffers in the clock tree stage and 1,950 more at global route,
about 9,300 on some 60,000 logic cells. Routed cell area reached 63% of the core, and detailed
routing was slow. This record finds which endpoints the buffers serve, removes most of the
largest group by stitching the scan chains again once the clock tree is built, and gives the
cause of the other groups.

Breaking the buffers down
-------------------------

The resizer names its hold buffers ``hold<N>`` (``[INFO RSZ-0032] Inserted 7382 hold buffers``
in the clock tree log). ``scripts/hold_breakdown.tcl`` follows each of them forward through
buffers and logic to the timing endpoints that it serves, classes it by those endpoints, and
counts the hold buffers stacked in series ahead of it. You run it on any database of the flow:

.. code-block:: text

   HOLD_DB=build/vlu/7_groute.odb HOLD_OUT=/tmp/hold_groute \
   HOLD_BASE=/tmp/hold_cts/hold_buffers.tsv \
       openroad -no_init -no_splash -exit scripts/hold_breakdown.tcl

It writes ``hold_breakdown.rpt`` and one row a buffer in ``hold_buffers.tsv``. With
``HOLD_BASE`` set to the table of an earlier stage, the buffers that the later stage added are
counted apart as well.

==============  ===============================================================================
Class           Endpoint that the buffer serves
==============  ===============================================================================
scan            the SI pin of a scan flop
macro           an input pin of a fakeregfile_64x64
input port      any pin, where the buffer is fed from an input port through buffers alone, or a
                data pin with an input port in its fan-in (clock, reset and scan ports aside)
functional      any other flop D pin, or a clock gate enable
output port     an output port
==============  ===============================================================================

A buffer whose endpoints fall in several classes is counted once, in the first class that
applies in the order input port (by its source), macro, output port, scan, input port (by its
endpoints), functional. The script stops on a database with no hold buffer and on an endpoint
of no known kind, such as a clock pin. Run on the scan database, it fails as it must:

.. code-block:: text

   Error: hold_breakdown.tcl, 24 no hold buffer (hold<N>) in build/vlu/5_scan.odb

In the table, the first four figures are those of the clock tree stage. A stacked buffer is
one driven by another hold buffer, and the deepest stack is the longest such series.

===========  =======  =========  =======  =======  =====================  ======================
r19 class    Buffers  Endpoints  Stacked  Deepest  Added at global route  In all at global route
===========  =======  =========  =======  =======  =====================  ======================
scan           3,860      2,537    1,357        7                    781                   4,641
macro            927        707      333        5                    119                   1,046
input port     2,564      1,313      409        3                  1,036                   3,600
functional        31         29        0        1                     14                      45
output port        0          0        0        0                      0                       0
total          7,382                                               1,950                   9,332
===========  =======  =========  =======  =======  =====================  ======================

Of the input port buffers at the clock tree stage, 865 serve ``dsp_index``, 843
``l1_rsp_data`` and 591 sit behind the synchronous-reset gate ahead of a port register. The
macro buffers are mostly on ``wdata``: 255 at merge bank 0, 172 at bank 1 and 100 at the low
replay macro of bank 0.

Scan chains
-----------

The scan stage stitches the chains by location before the clock tree exists, so neighbours
in a chain can hang on different leaves, and in different gated groups. A shift path runs
straight from QN to the next SI, so every picosecond by which the capturing flop's clock lags
the launching one's must be made up by hold buffers. The SI pins are timed in the functional
mode as well, because the scan flop's hold check on SI carries no condition on SE. Run r27
rebuilt r19's tree with r19's flow scripts and stopped before timing repair, with the same
slack as r19 at that point (-79.0 ps setup, -62.0 ps hold). Its chains had 4,736 of 13,714
neighbour pairs on one leaf, and 978 pairs whose capture clock lagged by more than 10 ps, up
to 59 ps. There 2,613 SI pins had less than 5 ps of hold slack, short by 29,727 ps in all.

``flow/scan_restitch.tcl`` stitches the 16 chains of clk again, after the clock tree and its
gate and macro taps are built and legalized, and before timing repair. It groups the scan
flops by the cell that drives their clock pin, cuts the leaves, taken by height, into 16
bands of exactly the old chain lengths (858 or 859 flops), and orders each band east along its
lower half and back west along its upper half, leaf by leaf. Leaves are swept in windows of
10 µm (``scan_restitch_window``), latest leaf first in each window, so that a chain mostly
steps to an earlier clock. Inside a leaf the flops follow by nearest neighbour. Each chain
keeps its own ``scan_in`` buffer, ``scan_out`` port buffer and port numbers, the pclk chain is
left as it is, and no chain ends on a synchronizer's first stage. The script traces every
chain before and after and stops if one forks, breaks or misses a flop. It writes
``reports/6_cts_scan_chains.rpt`` in the format of the scan stage's report.

Restitched in r27's session, the SI pins short of 5 ps went from 2,613 to 361, and their
shortfall from 29,727 ps to 4,924 ps. The script refuses a database whose chains already run
through hold buffers, since it must run before hold repair. A test session on r19's
``6_cts.odb`` stops with:

.. code-block:: text

   Error: bad_restitch.tcl, 13 chain 0 stops at net scan_in_buffered_0 before its scan_out buffer

Results
-------

Run r29 is the clock tree stage of commit 0e92ff3 with the restitching sourced just before
timing repair, at 3 threads, from r19's ``5_scan.odb``. That commit also brings the
calibrated layer RC, which changes the tree itself (551 clustered sinks, against 527 in r19).
Run r28 is the same stage without the restitching, so r28 against r29 shows the effect of the
restitching alone.

.. code-block:: text

   Scan wire estimate 30456 µm before and 36281 µm after
   Neighbours on one clock leaf: 4681 of 13714 before, 12049 after
   Neighbours whose capture lags the launch by over 10 ps: 1146 before, 173 after
   Largest lag 65.0 ps before and 64.2 ps after
   [INFO RSZ-0046] Found 1763 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3026 hold buffers.

====================================  =================  ===================  ===================
Clock tree stage                      r19                r28, unchanged       r29, restitched
====================================  =================  ===================  ===================
Hold endpoints failing before repair  4,487              3,716                1,763
Hold TNS before repair                -43,174 ps         -35,015 ps           -17,816 ps
Hold buffers, scan                    3,860              3,983                558
Hold buffers, macro                   927                246                  215
Hold buffers, input port              2,564              2,025                2,028
Hold buffers, functional              31                 101                  225
Hold buffers in all                   7,382              6,355                3,026
Deepest stack on a scan input         7                  6                    6
Setup WNS at SS                       +1.6 ps            +3.2 ps              +6.2 ps
Setup TNS                             0                  0                    0
Hold WNS at FF                        +2.7 ps            +0.7 ps              +1.2 ps
Standard cells, taps excluded         73,659             72,801               69,471
Design area                           14,239 um2         14,192 um2           13,949 um2
Utilization                           62%                62%                  61%
Run time                              916 s (8 threads)  1,343 s (3 threads)  1,627 s (3 threads)
====================================  =================  ===================  ===================

The restitching removes 3,329 of r28's 6,355 hold buffers, and the scan class falls from 3,983
to 558. The functional class grows by 124, because r28 had 225 more buffers that served an SI
pin and a D pin together (counted as scan), and in r29 the D pins take buffers of their own.
Setup is no worse. The total at the clock tree stage is still just above the aim of 3,000, and
global route will add to it, so the input port class has to come down as well.

The shift simulation passed on r29's database with the chain report that the restitching
wrote:

.. code-block:: text

   chain 0: 858 flops, 885 bits checked, 0 wrong
   chain 15: 859 flops, 884 bits checked, 0 wrong
   chain 16: 312 flops, 1431 bits checked, 0 wrong
   SCAN SHIFT PASS

Macro inputs
------------

The macro write clocks are set to lead the register mean by 40 ps at the slow corner. Hold is
repaired at the fast corner, where the whole tree is about twice as fast, so the lead shrinks
to about half as well. On r27 the write clocks led by 6 to 37 ps at FF against 18 to 75 ps at
SS, and merge bank 0, whose tap missed its target by 18 ps, led by only 6 ps at FF. Its
``wdata`` pins then miss hold by up to 29 ps. The write pins have plenty of setup slack, so the
lead can grow.

=========  ====  =============  ===================  ==================
Pins       Pins  Worst hold FF  Below 5 ps hold, FF  Worst setup, SS
=========  ====  =============  ===================  ==================
wdata       768      -29.0 ps                  299           746.4 ps
waddr        72      -29.5 ps                   36           748.3 ps
wmask       768      -13.9 ps                   33           693.9 ps
wen          12      -24.5 ps                    5           202.1 ps
raddr        72       -7.4 ps                    2           -57.2 ps
=========  ====  =============  ===================  ==================

The fix is to lead the write clocks by about 80 ps at SS (about 40 ps at FF) in
``macro_clock_leads`` of the clock tree settings, for example ``{* wclk 80.0}`` ahead of the
catch-all entry, while the merge read clocks keep 40 ps because ``raddr`` has no setup slack to
give. Bank 5, whose write clock led by 37 ps at FF, needed no ``wdata`` buffer in r19. In r29 and
r28 the calibrated RC let the taps land within 10 ps of their targets, and the macro class fell
to about 200 buffers without this change.

Input ports
-----------

Every input is constrained with a minimum delay of 0 from the registers' mean clock arrival,
and the locked limits allow no larger minimum. The data then reaches a port register only
the port driver, the input buffer and the reset gate after the mean, which is less than the
register's hold check, uncertainty and margin ask for even when it is clocked a little early.
On r27, before repair, 2,136 data pins of clk registers had an input port in their fan-in:

================================  =========  ================  ====================
Clock lag behind the mean at FF   Registers  Below 5 ps, hold  Total shortfall (ps)
================================  =========  ================  ====================
under -20 ps                             24                 0                     0
-20 to -10 ps                             1                 1                     5
-10 to 0 ps                             614               373                 6,257
0 to 10 ps                              669               429                12,283
10 to 20 ps                             766               494                20,764
20 ps and more                           62                56                 1,646
================================  =========  ================  ====================

Most of the shortfall (34,693 of 40,955 ps) comes from port registers clocked after the mean,
and the rest from the input path being shorter than the hold window. The constraints cannot
help, since ``-min 0`` is the locked bound. The fix lies in the clock tree stage, which can
steer the registers that capture inputs onto leaves about 20 ps ahead of the register mean at
SS (about 10 ps at FF). That stays inside the 30 ps that sign-off allows a port register.
Registers whose data pin has less than about 50 ps of setup slack are left where they are (1%
of them had -15.6 ps or less before repair). If the lagging registers then behave like those
now clocked 0 to 10 ps early, the shortfall falls from about 41,000 ps to about 21,000 ps,
roughly half of the input port buffers. An earlier launch from these registers costs hold on
their own fan-out, which has to be measured.

Not checked
-----------

* Global route, detailed route and sign-off on r29's database. The 781 scan buffers that r19's
  global route added are likely due to leaves that moved apart once the clock nets were routed,
  which neighbours on one leaf should no longer see, but that is not measured.
* Shift-mode timing of the new chains, and the ``crossings`` check, which keeps the same rule
  on synchronizer first stages as before.
* The routed length of the scan wires. The estimate grew by 19%, from 30.5 mm to 36.3 mm.
* The macro lead and the port register steering above, which are proposals with estimates
  only. Every macro figure rests on the macros' typical-only Liberty and is an estimate.
