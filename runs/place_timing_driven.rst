Timing-driven placement at four lanes
=====================================

These runs placed the netlist of commit 8ff67a8 at ``LANES = 4`` (65,611 cells
with the macros, 59,484 logic cells), in a core of 192.8 by 120.7 um. Global
placement made one timing reweight at an overflow of 0.64, with routability off.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/1, virtual: false.
   [INFO GPL-0101]    Iter: 272, overflow: 0.632, keep resizer changes at: 1, HPWL: 547549234
   [INFO RSZ-0038] Inserted 632 buffers in 247 nets.

The kept repairs replaced ABC's buffer chains: the worst path of the first
placement lost about 900 ps of chained BUFx2 cells, and the fan-out of
``u_replay.fill_mshr`` now goes through three sized buffers in 240 ps.

Scan enable
-----------

In the first of these runs repair_design took 286 s, most of it on the
14,087 scan enable loads, which it strung into a chain of BUFx24 cells more
than twelve deep along the net's Steiner tree. The flow now sorts the loads
into 8 um bins of the core after global placement and drives each bin from a
BUFx4 at the centre of its loads (348 bins). repair_design then took 88 s.

Worst paths
-----------

Every failing endpoint but the last four groups starts at the registered fill
notice, in the replay queue's one-cycle wakeup loop: the MSHR compare across a
bank, the ready update and the oldest-ready select.

=========  =========  ==========================  ==================================================
Slack ps   Endpoints  Startpoint                  Endpoint
=========  =========  ==========================  ==================================================
-351.8     128        ``u_replay.fill_mshr``      ``u_replay.g_bank[*].in_flight``
-310.2     128        ``u_replay.fill_mshr``      ``u_replay.g_bank[*].ready``
-165.8     12         ``u_replay.fill_mshr``      ``u_replay.g_bank[*].u_sram_hi.u_macro/raddr_in``
-162.3     12         ``u_replay.fill_mshr``      ``u_replay.g_bank[*].u_sram_lo.u_macro/raddr_in``
-154.4     6          ``u_replay.fill_mshr``      ``replay_entry``
-66.4      2          ``u_replay.fill_mshr``      ``u_replay.g_bank[*].u_sram_*.u_macro/ren_in``
-64.9      1          ``u_replay.g_bank[*].ready``  ``reserve_valid``
-46.3      1          ``u_replay.fill_mshr``      ``replay_valid``
-45.8      6          ``u_replay.g_bank[*].ready``  ``claim_entry``
-20.2      81         ``l1_req_ready`` (port)     ``u_probe.queue_record``
-14.3      21         ``l1_req_ready`` (port)     ``l1_req_line`` (ports)
-3.8       1          ``l1_req_ready`` (port)     ``ev_probe``
-1.2       1          ``u_replay.g_bank[*].ready``  ``u_replay.g_bank[*].g_select[*].older_than``
=========  =========  ==========================  ==================================================

The worst path is 1,531 ps against 1,179 ps required, with 14 logic levels and
two buffers after the fan-out tree. From the fan-out tree's 304 ps, the XOR
compare and its first reductions reach 517 ps, a NAND2 with a buffer to
fourteen loads 749 ps, four OR levels 1,010 ps, and the last six cells 1,531 ps,
where an OR4 drives 24 fF in 204 ps. Setup repair on the first of these
databases left -17.3 ps, as the record "Placed timing at LANES = 4" (run r04)
shows. The
``l1_req_ready`` paths cross the request queue's ready logic to the request
register and the output port, 14 to 20 ps over the 440 ps left inside the
block.

Results
-------

=====================================  ===============  ===================
Figure                                 Before the bins  With the bins
=====================================  ===============  ===================
Setup WNS at SS, ideal clocks          -354.1 ps        -351.8 ps
Setup TNS                              -38,488 ps       -37,854 ps
Hold WNS, ideal clocks                 23.7 ps          23.7 ps
Cell and macro area, core utilization  13,393 um2, 58%  13,315 um2, 57%
SLVT share                             5.1%             5.1%
Slew violations after repair           not recorded     28, at most 18.5 ps
Global placement                       692 s            803 s
repair_design                          286 s            88 s
Placement stage                        about 1,000 s    932 s
=====================================  ===============  ===================

The second run wrote its database and reports but then stopped in its last
line, because ``flow/place.tcl`` was edited while the session was reading it,
so make deleted the database. Setup repair (``repair_timing``) was not part of
either run. Routing, the clock tree, hold repair and scan stitching were not
run, and no figure here includes clock skew.
