# Bukoba-VLU

Bukoba-VLU is the non-blocking vector load unit of one performance core of a GPU-capable
application processor. It accepts one decoded vector load a cycle (strided or gather, 32-bit
or 64-bit elements, a 16-bit mask), forms the element addresses, groups each cycle's elements
by 64-byte line, probes the L1 data cache once a group, merges hit data into a merge buffer of
eight 64x64 macros, parks missed groups in a 128-entry replay queue of four macros until their
fill notice arrives, and retires completed loads in order to the vector register file. An APB
register file on its own clock holds the enables, watermarks, status and counters.

The block is one flat level, `vlu`, built on ASAP7 at 800 MHz with 12 `fakeregfile_64x64`
macros, by the project's own Yosys and OpenROAD scripts.

![Routed layout of run r86, cells coloured by unit](runs/layout_r86.png)

The picture is the routed design of run r86 after its threshold repair and hold ECO
(runs/clock_tree.rst, commit f7d1ac8), drawn from its final database by `make routed-picture`: cells coloured by
top-level unit, macros labelled by unit and bank, clock tree and repair buffers in grey tones.
The white notches under the replay macros are the rows cut where their pins escape. Cells whose
names lost their hierarchy in synthesis take the unit of most of their neighbours in the
netlist, so the boundaries between units are approximate.

## Status

The design is **not signed off**. The latest build is run r89 (runs/eco_trial.rst): `make flow`
at commit 137f364 from an empty build folder. Its clock tree stage hangs the clock gates of
500 registers and more (the replay age matrices and the dispatch entries) on the ungated
register tree, so that their paths share a clock path with the ungated registers, sets the
replay age matrices 40 ps behind the register mean, and moves the buffers that feed far leaf
buffers to them; the global route's repairs take a fanout limit of 128. The detailed route
ended with one M3 spacing violation after its 28 iterations; the threshold repair (`make vt`)
and the hold ECO (`make hold`, 41 delay buffers on 36 endpoints, its changed nets and the net
in violation routed to **no violation**) followed, and the final views come from the hold ECO.

Run r90 judged that final database with a full `signoff run --record` at commit 555054b (the flow's files as at 137f364):
**SIGNOFF OPEN**, 26 checks pass. Setup misses by **74.6 ps** (244 endpoints, TNS -6.3 ns;
worst path from the probe read pointer into replay bank 0's in-flight flops) and slew by
**53 pins at SS** (up to 374.0 ps), each under its row of signoff/pending. Hold is met
(+7.6 ps at FF), clock slew at TT is met (50.4 ps against 60 ps), the port registers lie
within 59.3 ps of the mean at SS (62.5 ps allowed), crossings pass 9 of 9, and static IR drop
is 0.94% at worst. The project's own checks pass on the same database: scan shift through
every chain, SLVT share 5.77%, floorplan, and the reset in four states on the RTL.
runs/signoff.csv holds r90's figures.

The build before, r86 (the same stages from r83's scan database at commit f7d1ac8, sign-off
run r88 at 0ada108), repeated r89 figure for figure up to its global route; its detailed route
ended with no violation after 20 iterations, and it read setup -64.4 ps on 292 endpoints and
55 slew pins at SS (runs/clock_tree.rst).

Setup is the one structural miss. On r86's database the worst paths ran from the replay bank's
valid and ready flops into the age-matrix select and from the fill compare into the replay
entry, ready and in-flight flops, and most of their cells are SLVT already, so the threshold
repair found no LVT cell to swap on them. The post-route repair with buffers and
resizing (`make repair`) estimated +20 ps on r55's and r60's routed parasitics, but its route
over the existing one did not converge (r59, r63). Closing the loop needs its RTL restructure
or a placement that keeps each replay bank's logic together (runs/closure_pass.rst).

The kit-update ECO (`make eco`) starts from the frozen design's final database and places
filler of all three flavours after its repair. On r89's database (runs r91 and r92, which
agree up to the detailed route's first iteration) the swap replaced the 4,307 banned
instances, the repair took setup at the updated rules from -111.3 ps to -2.0 ps on its own
estimate with 310 cells added and 378 resized, and it placed its filler and wrote its placed
database. Its detailed route of 17,538 nets (r92) took 3 hours 15 minutes for its first 28
iterations, against 2 hours for the frozen design's whole route, and held one M3 metal spacing
violation from iteration 32 on; after 5 hours 10 minutes, the last 50 of them in iteration 53
of its 64, it had not written its routed database. The ECO's final views and sign-off (`signoff run
signoff/vlu_eco.toml`) have not run, so `make signoff` has not been seen to finish
(runs/eco_trial.rst).

The build before that, r74 (commit 231c05a, sign-off runs r76 and r78 at
469453d and 8879e43), read setup -87.9 ps on 336 endpoints, 70 slew pins at SS, clock slew at
TT 77.1 ps and hold +0.7 ps (runs/closure_pass.rst).

Whole flow from an empty build folder on this machine, 8 threads for the stages and 14 for
routing (r89): synthesis 85 s, floorplan 8 s, grid 57 s, placement 646 s, scan 14 s, clock
tree 539 s, global route 4,027 s, detailed route 7,179 s (peak 34.6 GB), routed extraction
186 s, threshold repair 1,697 s, hold ECO 3,825 s (peak 43.0 GB), final 10 s, GDS 13 s, final
extraction 193 s: 5 hours 10 minutes. Sign-off of the final database (r90) took about 32
minutes at 6 parallel checks beside the kit-update ECO. r86's global route took 25% less time, on the
machine of its session.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit throughput | 1 group a cycle | 1.000 group a cycle | bench in r58, 839cd87 |
| Cache latency at full rate | up to 7 cycles | one request a cycle at latency 7 | bench `+test=long_latency`, f01, c67aa01 |
| Fill notice to replayed request | at most 5 cycles | 3 cycles, 4 with the park bypass | bench `+test=fill_same_cycle`, f01, c67aa01 |
| Size at first synthesis | about 50,000 cells | 59,484 logic cells at LANES = 4 | r01, 8ff67a8 |
| Setup at SS, routed | met | **-74.6 ps**, 244 endpoints | r90, 555054b (r89's final database) |
| Hold at FF and TT, routed | met | +7.6 ps at FF, +15.7 ps at TT | r90, 555054b |
| Slew | 320 ps | **53 pins over** at SS, up to 374.0 ps; 10 at TT, 21 at FF | r90, 555054b |
| Clock slew at TT | at most 60 ps | 50.4 ps, 0 of 14,044 pins over | r90, 555054b |
| Port registers about the mean arrival | 62.5 ps (5%) | 59.3 ps at SS (sign-off's port skew) | r90, 555054b |
| Power on the workload | no limit | 103.6 mW | r90, 555054b |
| Static IR drop | at most 2.5% per rail | 0.94% (6.55 mV), worst rail | r90, 555054b |
| Detailed route | no violation | 1 M3 spacing violation after 28 iterations, none after the hold ECO's route; routing and DRC pass in sign-off | r89, 137f364; r90 |
| Die area (locked goal) | 24,350 to 24,360 um2 | 24,359.1 um2 | r90, 555054b |
| SLVT share | at most 28% of cells | 5.77% (`make check-vt`) | r89's final database |
| No unknown control output after reset (Icarus) | none | none (`make check-reset-x`) | at 231c05a |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 23 and 108) | f05, 231c05a |
| Coverage | 90% of lines and branches | 100% | f05, 231c05a |
| Replay protocol (Murphi) | no error or deadlock | both models pass, both faulty variants fail | `make model`, df77783 |

Passed in r90 (and r88): lock, size, placement, structure, design, grid, macros, crossings, equiv,
coverage, bench, parasitics, corners, lvs, routing, rtl, power, gatesim, drc, ir, mutants,
exceptions, constrained, sdc, clocks and goals. r78 (r74's route) passed the same but clocks,
and r76 the same but clocks and crossings. Run r72 (r70's route, commit 53f5162, the RTL before the fix) read
-120.1 ps setup, +7.7 ps hold, 166 slew pins at SS and 62.8 ps clock slew. The earlier routed runs r47 (r45's route, commit a1763e0) and r58 (r55's
route, commit 839cd87) read -59.6 and -130.8 ps setup; r58 also read -5.3 ps hold at FF,
115 slew pins, 81.3 ps clock slew and four M3 spacing violations.

The first full pass (r24, commit 88a0fc0, runs/first_full_pass.rst) had missed setup by
148.6 ps, hold by 9.0 ps, slew on 3,128 pins, clock slew at 75.0 ps and IR drop at 3.78%.

The design is one flat level, so flat timing across a hierarchy does not apply.

Closed: the specification and interface, the replay-protocol models, the full-size RTL at
`LANES = 4`, the testbench with its twelve runs, the mutant and coverage checks (coverage in
CI), the SDC for both modes, scan stitching with its shift simulation, global routing without
overflow, the GDS, the hand-off views' scripts, the kit update's
scripts, and the function, logic, LVS, routing, placement, grid, macro and power checks of the
sign-off command.

RTL freeze is declared at commit c67aa01. Its outline, which 52% starting utilization gave on
the final netlist, is a die of 196.128 µm by 124.200 µm (core 191.808 µm by 119.880 µm), and
the locked limits hold it as a goal on `die_area_um2`. Since the freeze two RTL changes were
made, each with its reason in its commit and in runs/function_checks.rst. The status snapshot
no longer takes the core reset (commit 44889d0), which removes the torn snapshot that
doc/specification.rst listed as a known defect. The core takes no configuration transfer while
the APB domain is in reset (commit 231c05a, record f05), so that an APB reset alone no longer
hands the core the register reset values before the reset ends. Runs r70 to r73 were built
from the RTL before commit 231c05a.

## Closure work since the first full pass

The closure work since the first full pass has these results, each first on a run of its own.
r45 and r47 (runs/closure_pass.rst) were the first routed build and sign-off run with all of them.

| Class | Change | Result | Run, record |
|---|---|---|---|
| Parasitic correlation | flow layer RC fitted to the r20 extraction (`make rc-calibration`); then a fit on the critical nets and a stage-by-stage comparison of the worst paths | total signal-net C within 1% of the extraction; worst-100 slack gap from +116 to +67 ps. The critical-net fit gave +61 ps; three quarters of the rest is wire resistance, since detailed routing makes 2.1 times the global route's vias. No table meets the 15 ps aimed at, and the flow keeps the first table | runs/rc_calibration.rst |
| Hold buffers | scan chains stitched again by clock leaf after the tree; write clocks lead by 80 ps | 6,355 to 3,026 hold buffers at the clock tree stage (r28 against r29); r26 inserted 1,385 there | r29, runs/hold_buffers.rst |
| Clock slew | leaf repair in the clock tree stage | worst register clock slew at SS 65.8 to 49.0 ps (placement parasitics); the 75 ps at TT came from one 87 µm leaf | r30, runs/clock_tree.rst |
| Clock slew | leaf buffers more than 25 µm from their farthest register moved to the registers' median (f7631ab) | r58's 81.3 ps at TT sat on a crossbar leaf 31 to 46 µm from its buffer; at the clock tree stage 34 leaves moved, their farthest register from 57.3 to 29.5 µm; not routed | r57, runs/clock_tree.rst |
| Clock slew | no register on a leaf whose buffer stands across a macro from it (ca37c9e) | r76's 77.1 ps at TT sat on a leaf that ran round replay bank 1's macro pair (90.7 µm of wire for 37.9 µm half-perimeter); at the clock tree stage 37 registers were across a macro, 14 moved to a leaf on their side and 23 got 5 new leaf buffers; not routed | r79, runs/clock_tree.rst |
| Static IR drop | at most 2.5% per rail | 0.92% (6.44 mV), worst rail | r72, 53f5162 |
| Routing | global-route adjustments 0.50, 0.40 and 0.25 on M2 to M4 | r26's global-route stage stopped on GRT-0232; the first route's overflow rose from 32 to 376, nearly all on M6 (r34), so the flow is back at r19's adjustments | r26, r34, runs/closure_pass.rst |
| Global-route passes | the hold repair runs inside an incremental route, and every incremental route allows the first route's overflow | at r19's adjustments, r37's last repair stopped on GRT-0232 after a second route from scratch; with the change (r38) the last setup repair began at +2.6 ps in func and ended at +40.3 ps | r37, r38, runs/closure_pass.rst |
| Setup at SS | repairs at global route keep 50 ps of margin, slew margin 15% | r31's first global-route repair took the worst slack from -221.5 to +48.6 ps, 2 endpoints short of the margin | r31, runs/closure_pass.rst |
| Probe queue | a 16 by 12 µm placement region beside the L1 request pins for `u_probe.queue_*` | placement met at +1.5 ps (r31) against -42.0 ps without it (r26), and the clock tree stage at -3.1 ps against -80.9 ps | r31, runs/closure_pass.rst |
| Post-route repair | new cells padded by a site, `pin_access` before the route, neighbours' nets no longer cleared; nets with a wire end on a router worker's edge over one of their pins cleared before the route | r33 stopped on DRT-1231 at the same SE pin as r22 and r23. A route of r20 with nothing changed stopped there too (r39): a wire end on the worker edge over the pin's M2 rail. With the 175 such nets cleared the route passed the point (r40) | r39, r40, runs/closure_pass.rst |
| Function | snapshot fix, orphan rules settled in doc/interface.rst, tests for mutants 95 and 109; shortest legal resets on a captured load in the core_reset run; `make prove-mutants` and `make prove-premise` | mutant run f03: 29 of 30 and 19 of 20. Mutant 107 is proved unobservable for legal resets. Mutant 23 is proved unobservable given its premise, which `make prove-premise` proves on the whole unit given that each replay bank reads a ready entry, and that rule, with the age matrices' total order, on the replay queue alone (f04) | runs/function_checks.rst |
| Kit update | `make kit-update` and its check | 168 banned cells; the frozen netlist holds 4,360 banned instances, 4,270 of them OAI22x1 | doc/specification.rst |
| Kit-update ECO | `make eco` (swap, extract with the updated rules, repair, route), signoff/vlu_eco.toml, `make check-banned` and `make check-macros` | trial on r20: -183.4 ps at the new capacitance before the ECO, 4,360 cells swapped, -28.1 ps after the first repair round; no detailed route yet | r35, r36, runs/eco_trial.rst |
| Fan-out trees | the core reset (1cbd2bb) and the dispatch read select (993ebe3) driven through buffer trees built by location at placement | reset: global-route TNS -2,267 to -98 ps, first setup repair ending at -23.0 against -76.8 ps, detailed route to one violation in 17 iterations (r53 against r52); read select: routed in r55, it left the misses, where it had been r53's worst class at -154.7 ps | r53, r55, runs/closure_pass.rst |
| Detailed-route cap | the route stops after 28 iterations and reports what is left (b27bf90) | r53's route ended after 7,184 s with one violation; a second router call after clearing the nets in violation rerouted the whole design on the platform's small example, so it is not used | r53, runs/closure_pass.rst |
| Threshold repair after routing | `make vt` (flow/vt_repair.tcl): setup, slew and hold repaired by swaps between LVT, SLVT and RVT, whose layouts differ only in their implants, so no wire changes; fails on any other change | on r70's route: hold at FF +2.3 to +7.7 ps (sign-off +7.7 ps, met), flow slew lines 230 to 172, setup unchanged at -120.1 ps since the loop was SLVT already; 43 swaps, 854 s | r71, r72, runs/closure_pass.rst |
| Hand-off views | `make views` and `make check-views` | LEF, Liberty at SS, TT and FF, SDC per mode, netlist and SPEF written from r20 and held to the RTL ports | doc/integration.rst |

Runs r26 and r31 rebuilt the flow with the changes above and stopped before a detailed route.
r37 and r38 rebuilt it from an empty build folder and reached +0.4 ps at global route, but
r38's detailed route was stopped after 3.5 hours with 487 violations left, most of them in one
column under the pin edge of replay bank 0's low macro. r45 added rows cut under each replay
macro's pin edge and kept the setup margin in the last hold repair at global route
(runs/closure_pass.rst):

| Stage of r45 | Result |
|---|---|
| Placement, clock tree | -2.2 ps and +2.5 ps setup; port registers of `clk` -14.2 to +30.7 ps about the mean |
| Global route | +38.4 ps setup, +11.9 ps hold, no cell over capacity, 65% of the core, 43 minutes |
| Detailed route | no violation | no violation, 0 antenna violations | r70, 17fc58c |
| Routed, flow extraction | -59.6 ps setup (120 endpoints), +6.9 ps hold, 322 slew pins; equal to sign-off's setup figure |
| Whole flow to the routed database | 3 hours 48 minutes (13,671 s) |

Open:

- Setup at SS: -74.6 ps on r89's final database (r90), 244 endpoints, worst from the probe
  read pointer into replay bank 0's `in_flight` flops; its path classes beyond the worst path
  have not been read. On r86's database (r88: -64.4 ps, 292 endpoints) they were the
  age-matrix select (`replay_valid` and `ready` into `older_than`, -64.4 and -60.7 ps, 189
  endpoints), the replay wakeup loop (`fill_copy_mshr` into `replay_entry`, `in_flight`, the
  replay read address and `ready`, -61.2 to -28.8 ps) and the probe read pointer into the
  replay bank's `in_flight` and `mshr` flops (-53.6 and -46.6 ps). Global route had read
  +22.8 ps in both builds; the routed data paths run about 50 ps longer than estimated on each
  replay bank's long fan-out wires (r85's worst
  path: 1,162 ps at global route, 1,213 ps routed). The loops' cells are already SLVT, so
  threshold swaps cannot close them, and the post-route repair with buffers needs a route
  over the existing one that did not converge (r59, r63). The next steps are placement regions
  that hold each bank's compare, ready and select logic between its two macros, or the RTL
  restructure that the closure work allows (a version that defers the grant and the age update
  by a cycle placed at -517.8 ps and is not merged; runs/closure_pass.rst).
- Slew: 53 pins over 320 ps at SS on r89's final database (r90), up to 374.0 ps, 10 at TT and
  21 at FF; the threshold repair swapped 7 LVT drivers of over-limit nets to SLVT, and the
  rest need buffers and so a new route.
- The detailed route is not repeatable between builds: r89 and r86 ran the same stages at the
  same thread count, matched up to the global route, and their detailed routes differed (one
  violation left after 28 iterations against none after 20), which moved routed setup by
  10.2 ps. The cause has not been read.
- r86's clock tree stage left its register mean 26 ps later than r85's (463.9 against
  437.8 ps); the large gates' wires on the register tree's upper nets are the likely cause, not
  separated from the stage's other steps. Its global route read hold -20.2 ps at FF on a scan
  pair whose clocks the placement estimate put 17 ps apart and the global route's 48 ps; the
  hold ECO repaired it routed, and the difference between the two estimates has not been read.
- Hold buffers: 2,242 at r55's clock tree stage and 1,878 at its global route, against fewer
  than 3,000 aimed at. The clock tree's input-port class had grown from 977 to 1,453 buffers
  with the reset tree (r53), for a reason not yet read.
- The port registers of `clk` read 61.6 ps from the mean in r58 against 62.5 ps (49.4 ps in
  r54); the cause of the rise has not been read.
- Mutants 23 and 108 (numbered 107 before commit 231c05a) survive. Each step of the proof for mutant 23 now has its own proof: the
  merge miter given the premise, the premise on the whole unit given that each replay bank
  reads a ready entry, and that rule with the age order on the replay queue alone
  (`make prove-premise`). The steps are separate models, joined by argument in
  runs/function_checks.rst rather than in one run. The proof for mutant 108 holds for resets of
  at least 3 cycles.
- Global-route slack correlation: the estimate read the worst 100 endpoints 60 to 67 ps
  better than the extraction, against about 15 ps aimed at, after three attempts
  (runs/rc_calibration.rst). The 50 ps setup margin at global route stands in for it; on r45
  the worst endpoint moved from +38.4 ps at global route to -59.6 ps routed, and the core reset
  path from +102.0 ps estimated to -59.6 ps, its long wires carrying 1.55 to 1.61 times their
  estimated delay. r49 repaired at global route on the layer resistance times 1.39 (see
  above); its routed result is not known.
- Sign-off adds the specification's 1.5 mW to each macro's own Liberty power, which makes 72 of
  the block's 102 mW.
- The kit-update ECO (`vlu_eco`) has not been routed to its end, its sign-off has not run, and
  `make signoff` has not been seen to finish, so release 1.0 is not made. On r89's database
  (r92) its detailed route ran 5 hours 10 minutes to iteration 53 of 64 with one M3 metal
  spacing violation left since iteration 32; where that violation lies has not been read. The
  ECO's route alone is longer than the frozen design's whole detailed route, so `make signoff`
  from an empty build folder would take over 11 hours on this machine by the stage times of
  r89, r90 and r92. Earlier its
  stages ran on r53's final database to the repaired placement (r56, runs/eco_trial.rst): at
  the new capacitance the design read -188.7 ps, and the repair on the routed parasitics
  brought it to -8.6 ps on its own estimate with 262 cells added and 420 resized, leaving
  17,607 nets to route again.
- The known weaknesses listed in doc/specification.rst.

## Using the repository

The project needs these installed tools: **`signoff`** (the project's sign-off command,
version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, GNU make, and
`rumur` (from Debian) for `make model`, and SymbiYosys with Yices for `make prove-mutants`. The ASAP7 kit is read in place from the
OpenROAD flow scripts' platform (`$FLOW_HOME/platforms/asap7`); no kit file is copied into
the repository.

The test command is:

    make ci

It runs `signoff run signoff/vlu.toml --only lock,design,bench,mutants,coverage` beside the
flow through placement (`make place`), then `signoff run signoff/vlu.toml --early` on the
placed database and the floorplan check (`make check-floorplan`). `.ci/run` installs what it
needs and calls it. On this 15-core machine it takes 20 to 25 minutes, most of it in
timing-driven global placement.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make repair`, `make vt`, `make final`, `make gds` | one flow stage each, with a database in build/vlu/; a stage is redone when the content of its inputs changes |
| `make hold` | the hold ECO on the routed database (flow/hold_eco.tcl): delay buffers ahead of the endpoints under the threshold repair's target, and a route of the changed nets and of those that the detailed route left in violation; part of `make flow` since r86, where it routed with no violation (runs/clock_tree.rst) |
| `make rc-calibration` | fits flow/settings/layer_rc.csv to the extraction of a build folder's detailed route |
| `make repair` | extracts the routed database (8_route.spef), repairs it on that SPEF at SS, TT and FF, and routes again the changed nets and the nets that end a wire on a router worker's edge over one of their pins (8_repair.odb) |
| `make vt` | extracts the routed database (8_route.spef) and repairs it on that SPEF at SS, TT and FF by threshold swaps alone, which change no wire (8_vt.odb, with the swaps in reports/8_vt_swaps.txt) |
| `make final` | the final database, DEF, netlist and SPEF, from the hold ECO; `FINAL_FROM=8_vt` takes them from the threshold repair, `FINAL_FROM=8_route` takes them from the detailed route as it stands, `FINAL_FROM=8_repair` from the post-route repair |
| `make signoff` | rebuilds everything to the GDS, runs `signoff run signoff/vlu.toml --record` and the project's own checks, then builds the kit-update ECO and runs `signoff run signoff/vlu_eco.toml --record` and the ECO's checks (hours, outside CI) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-scan` | shifts a pattern through every chain of the stitched netlist |
| `make check-reset-x` | simulates both resets in four states (Icarus) and fails on any unknown control output |
| `make check-vt` | holds the SLVT share of a database's cells to 28% (`VT_DB=...`, default the final database) |
| `make picture` | draws the placed layout (build/vlu/reports/4_place.png) |
| `make views`, `make check-views` | the hand-off views of a build folder's final database in build/vlu/views, and the check of their pins against the RTL (`make test-check-views` sees it fail on damaged copies) |
| `make eco` | the kit-update ECO of the frozen final database in build/vlu_eco (swap, extraction with the updated rules, repair, route, final views and GDS) |
| `make check-banned`, `make check-macros` | the ECO's own checks: no banned instance in its netlist, every macro in the frozen place and orientation (`make test-check-banned` and `make test-check-macros` see them fail) |
| `make kit-update` | the late kit update (banned cells, layer RC, extraction rules) in build/kit_update, with its check (`make test-kit-update` sees it fail on damaged copies) |
| `make routed-picture` | draws the final database by unit (build/vlu/reports/9_final.png) |
| `signoff run signoff/vlu.toml -D build=DIR` | judges the views of another build folder |
| `make bench` | `signoff run signoff/vlu.toml --only lock,design,bench` |
| `make model` | the Murphi models of the replay protocol (outside CI, about 5 minutes) |
| `make prove-mutants` | the SymbiYosys proofs that mutants 23 and 108 cannot reach a port, each with a variant that must fail (outside CI, about 11 minutes) |
| `make prove-premise` | the proofs of the premise of mutant 23's proof and of the replay age order, each with variants that must fail (outside CI, about 28 minutes) |
| `python3 tests/gen_cases.py` | regenerates the testbench cases in tests/cases/ from model/vlu_ref.py |

Icarus Verilog (`iverilog`) and KLayout are needed for `make check-reset-x` and `make gds`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench (`vlu_tb`) |
| model/ | the reference model, the macro's simulation model and the Murphi models |
| tests/ | the case generator and its cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Yosys and OpenROAD scripts, one a stage, and their settings by stage |
| scripts/ | CI, the floorplan, scan, reset and threshold checks, and the layout pictures |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | the specification, interface, replay protocol, design review and integration notes |
| runs/ | the run table (runs.csv), one record a run that decided something, and the layout picture |

The design is one flat level, so flat timing across a hierarchy does not apply.
