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

![Routed layout of run r53, cells coloured by unit](runs/layout_r53.png)

The picture is the routed design of run r53 (runs/closure_pass.rst, commit 1cbd2bb), drawn
from its final database by `make routed-picture`: cells coloured by top-level unit, macros
labelled by unit and bank, clock tree and repair buffers in grey tones. The white notches
under the replay macros are the rows cut where their pins escape. Cells whose names lost
their hierarchy in synthesis take the unit of most of their neighbours in the netlist, so the
boundaries between units are approximate.

## Status

The design is **not signed off**. The latest routed build is run r53 (commit 1cbd2bb): the
flow from placement on, with r52's synthesis, floorplan and grid, whose inputs had not changed,
to a detailed route of 28 iterations that ended with one violation. Run r54 judged its final
database with a full `signoff run --record`: **SIGNOFF FAIL**, with setup at -154.7 ps, hold at
-3.5 ps at FF on 11 scan input endpoints, 240 slew pins, clock slew at TT of 86.4 ps on 18
pins and the one M3 spacing violation failing, and 23 checks passing. The die now meets the
locked outline (24,359.1 µm2). signoff/pending lists each miss with its figure and cause. The
project's own checks (scan shift, reset in four states, SLVT share 6.42%, floorplan) pass on
the same database. runs/signoff.csv holds r54's figures.

r53 builds the synchronous core reset's fan-out by location (flow/fanout_trees.tcl): the
repairs had made it a chain of up to 13 large buffers, the worst class after global routing in
r52 and after detailed routing in r47. With the tree, global route ended at -44.0 ps with a TNS
of -98 ps against r52's -2,267 ps, at 65% of the core, with 4,141 hold buffers against 4,525,
and the detailed route converged in 17 iterations to one violation, which the 28-iteration cap
left (r52's route had held two or three for three hours). Routed, setup is 110 ps worse than
at global route. The worst class is now the dispatch read select's fan-out into the address
lanes, the same chain disease. Commit 993ebe3 gives it a tree by location too; a global route
made from its placement reads that path at +46.9 ps against -128.5 ps, but no run has taken it
further than placement, so the figures below are r53's and r54's. The post-route repair
(`make repair`) has not been run on r53's route.

Whole flow on this machine: placement 414 s, scan 13 s, clock tree 520 s, global route
3,267 s, detailed route 7,184 s, final and GDS 28 s, sign-off 31 minutes; synthesis, floorplan
and grid (r52's, rebuilt at the start of the session at commit b27bf90) took about 2 minutes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit throughput | 1 group a cycle | 1.000 group a cycle | bench in r54, 1cbd2bb |
| Cache latency at full rate | up to 7 cycles | one request a cycle at latency 7 | bench `+test=long_latency`, f01, c67aa01 |
| Fill notice to replayed request | at most 5 cycles | 3 cycles, 4 with the park bypass | bench `+test=fill_same_cycle`, f01, c67aa01 |
| Size at first synthesis | about 50,000 cells | 59,484 logic cells at LANES = 4 | r01, 8ff67a8 |
| Setup at SS, routed | met | **-154.7 ps**, 555 endpoints | r54, 1cbd2bb |
| Hold at FF and TT, routed | met | **-3.5 ps** at FF, 11 endpoints | r54, 1cbd2bb |
| Slew | 320 ps | **240 pins over** at SS, up to 409 ps | r54, 1cbd2bb |
| Clock slew at TT | at most 60 ps | **86.4 ps**, 18 pins | r54, 1cbd2bb |
| Port registers about the mean arrival | 62.5 ps (5%) | 49.4 ps (sign-off's port skew) | r54, 1cbd2bb |
| Power on the workload | no limit | 103.08 mW | r54, 1cbd2bb |
| Static IR drop | at most 2.5% per rail | 0.90% (6.27 mV), worst rail | r54, 1cbd2bb |
| Detailed route | no violation | **1 violation** (M3 spacing), 0 antenna violations | r53, 1cbd2bb |
| Die area (locked goal) | 24,350 to 24,360 um2 | 24,359.1 um2 | r54, 1cbd2bb |
| SLVT share | at most 28% of cells | 6.42% (`make check-vt`) | r54, 1cbd2bb |
| No unknown control output after reset (Icarus) | none | none (`make check-reset-x`) | r54, 1cbd2bb |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 23 and 107) | r54, 1cbd2bb |
| Coverage | 90% of lines and branches | 100% (653 lines, 214 branches) | r54, 1cbd2bb |
| Replay protocol (Murphi) | no error or deadlock | both models pass, both faulty variants fail | `make model`, df77783 |

Passed in r54: lock, placement, size, grid, structure, design, crossings, equiv, lvs,
parasitics, corners, rtl, macros, coverage, bench, power, ir, gatesim, drc (on 52 of 260
windows), exceptions, constrained, sdc and mutants. The earlier routed run r47 (r45's route,
commit a1763e0) read -59.6 ps setup, +6.7 ps hold at FF, 208 slew pins and 50.5 ps clock slew,
with a die of 24,373 µm2; r54's setup is worse because of the read select chain above, and
r45's route had been judged at 0 routing violations.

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
the locked limits hold it as a goal on `die_area_um2`. Since the freeze one RTL change was
made, with its reason in commit 44889d0 and runs/function_checks.rst: the status snapshot no
longer takes the core reset, which removes the torn snapshot that doc/specification.rst listed
as a known defect.

## Closure work since the first full pass

The closure work since the first full pass has these results, each first on a run of its own.
r45 and r47 (runs/closure_pass.rst) were the first routed build and sign-off run with all of them.

| Class | Change | Result | Run, record |
|---|---|---|---|
| Parasitic correlation | flow layer RC fitted to the r20 extraction (`make rc-calibration`); then a fit on the critical nets and a stage-by-stage comparison of the worst paths | total signal-net C within 1% of the extraction; worst-100 slack gap from +116 to +67 ps. The critical-net fit gave +61 ps; three quarters of the rest is wire resistance, since detailed routing makes 2.1 times the global route's vias. No table meets the 15 ps aimed at, and the flow keeps the first table | runs/rc_calibration.rst |
| Hold buffers | scan chains stitched again by clock leaf after the tree; write clocks lead by 80 ps | 6,355 to 3,026 hold buffers at the clock tree stage (r28 against r29); r26 inserted 1,385 there | r29, runs/hold_buffers.rst |
| Clock slew | leaf repair in the clock tree stage | worst register clock slew at SS 65.8 to 49.0 ps (placement parasitics); the 75 ps at TT came from one 87 µm leaf | r30, runs/clock_tree.rst |
| Static IR drop | at most 2.5% per rail | 0.90% (6.27 mV), worst rail | r54, 1cbd2bb |
| Routing | global-route adjustments 0.50, 0.40 and 0.25 on M2 to M4 | r26's global-route stage stopped on GRT-0232; the first route's overflow rose from 32 to 376, nearly all on M6 (r34), so the flow is back at r19's adjustments | r26, r34, runs/closure_pass.rst |
| Global-route passes | the hold repair runs inside an incremental route, and every incremental route allows the first route's overflow | at r19's adjustments, r37's last repair stopped on GRT-0232 after a second route from scratch; with the change (r38) the last setup repair began at +2.6 ps in func and ended at +40.3 ps | r37, r38, runs/closure_pass.rst |
| Setup at SS | repairs at global route keep 50 ps of margin, slew margin 15% | r31's first global-route repair took the worst slack from -221.5 to +48.6 ps, 2 endpoints short of the margin | r31, runs/closure_pass.rst |
| Probe queue | a 16 by 12 µm placement region beside the L1 request pins for `u_probe.queue_*` | placement met at +1.5 ps (r31) against -42.0 ps without it (r26), and the clock tree stage at -3.1 ps against -80.9 ps | r31, runs/closure_pass.rst |
| Post-route repair | new cells padded by a site, `pin_access` before the route, neighbours' nets no longer cleared; nets with a wire end on a router worker's edge over one of their pins cleared before the route | r33 stopped on DRT-1231 at the same SE pin as r22 and r23. A route of r20 with nothing changed stopped there too (r39): a wire end on the worker edge over the pin's M2 rail. With the 175 such nets cleared the route passed the point (r40) | r39, r40, runs/closure_pass.rst |
| Function | snapshot fix, orphan rules settled in doc/interface.rst, tests for mutants 95 and 109; shortest legal resets on a captured load in the core_reset run; `make prove-mutants` and `make prove-premise` | mutant run f03: 29 of 30 and 19 of 20. Mutant 107 is proved unobservable for legal resets. Mutant 23 is proved unobservable given its premise, which `make prove-premise` proves on the whole unit given that each replay bank reads a ready entry, and that rule, with the age matrices' total order, on the replay queue alone (f04) | runs/function_checks.rst |
| Kit update | `make kit-update` and its check | 168 banned cells; the frozen netlist holds 4,360 banned instances, 4,270 of them OAI22x1 | doc/specification.rst |
| Kit-update ECO | `make eco` (swap, extract with the updated rules, repair, route), signoff/vlu_eco.toml, `make check-banned` and `make check-macros` | trial on r20: -183.4 ps at the new capacitance before the ECO, 4,360 cells swapped, -28.1 ps after the first repair round; no detailed route yet | r35, r36, runs/eco_trial.rst |
| Fan-out trees | the core reset (1cbd2bb) and the dispatch read select (993ebe3) driven through buffer trees built by location at placement | reset: global-route TNS -2,267 to -98 ps, first setup repair ending at -23.0 against -76.8 ps, detailed route to one violation in 17 iterations (r53 against r52); read select: +46.9 against -128.5 ps on a global route from placement, not yet routed | r53, runs/closure_pass.rst |
| Detailed-route cap | the route stops after 28 iterations and reports what is left (b27bf90) | r53's route ended after 7,184 s with one violation; a second router call after clearing the nets in violation rerouted the whole design on the platform's small example, so it is not used | r53, runs/closure_pass.rst |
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
| Detailed route | no violation | **1 violation** (M3 spacing), 0 antenna violations | r53, 1cbd2bb |
| Routed, flow extraction | -59.6 ps setup (120 endpoints), +6.9 ps hold, 322 slew pins; equal to sign-off's setup figure |
| Whole flow to the routed database | 3 hours 48 minutes (13,671 s) |

Open:

- Setup at SS: -154.7 ps on r53's route (r54), 555 endpoints. Worst is the dispatch read
  select's fan-out into the address lanes, then the wakeup loop (-115.4 ps into the replay read
  address, against the 30 ps of margin aimed at) and the age-matrix select (-81.2 ps). The
  routed result reads about 110 ps worse than global route, as r45's did (98 ps). The read
  select's tree by location (993ebe3) and the post-route repair on the routed parasitics are
  the next steps; neither has run on a routed database.
- Hold at FF: -3.5 ps on 11 scan input endpoints (`scan_in[13]` into a chain head).
- Slew: 240 pins over 320 ps at SS on r53's route, up to 409 ps.
- Clock slew at TT: 86.4 ps on 18 `u_merge.xbar_data` clock pins, against 50.5 ps on r45's
  route; the cause has not been read.
- Detailed route: the stage stops after 28 iterations (b27bf90). r53 ended with one M3
  spacing violation beside a VSS shape, south-west of replay bank 1's low macro, after 7,184 s
  at 14 threads; r52's route had held two or three such violations for three hours.
- Hold buffers: 4,141 on r53 (2,284 at the clock tree, 1,857 at global route), against fewer
  than 3,000 aimed at. The clock tree's input-port class grew from 977 to 1,453 buffers with
  the reset tree, for a reason not yet read.
- The post-route repair (`make repair`) routed through on r45 (r48, 108 minutes, no
  violation), but its route made routed setup worse (-59.6 to -166.1 ps, wakeup loop) and hold
  fail (-34.6 ps, 179 endpoints). The cause: 162 clock nets were routed again, and
  `clknet_2_1_0_clk_regs` came back with 55.8 fF against 42.5 fF and put the replay bank
  registers under it 54 ps late. The stage now keeps clock nets' wires and routes the changed
  nets on the flow's layers (f1fd170). Run on r45's route up to its detailed route, it changed
  868 nets, 5 of them clock leaves of resized registers, and cleared 122 nets at worker edges
  with every other clock net kept; its route has not been run since. The kit-update ECO's repair
  now clears the same worker-edge nets before its route (flow/worker_edges.tcl). `make final` takes the detailed
  route unless `FINAL_FROM=8_repair` is given.
- Mutants 23 and 107 survive. Each step of the proof for mutant 23 now has its own proof: the
  merge miter given the premise, the premise on the whole unit given that each replay bank
  reads a ready entry, and that rule with the age order on the replay queue alone
  (`make prove-premise`). The steps are separate models, joined by argument in
  runs/function_checks.rst rather than in one run. The proof for mutant 107 holds for resets of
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
- The kit-update ECO (`vlu_eco`) has not run under make or been routed, and release 1.0 is not
  made.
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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make repair`, `make final`, `make gds` | one flow stage each, with a database in build/vlu/; a stage is redone when the content of its inputs changes |
| `make rc-calibration` | fits flow/settings/layer_rc.csv to the extraction of a build folder's detailed route |
| `make repair` | extracts the routed database (8_route.spef), repairs it on that SPEF at SS, TT and FF, and routes again the changed nets and the nets that end a wire on a router worker's edge over one of their pins (8_repair.odb) |
| `make final` | the final database, DEF, netlist and SPEF, from the detailed route as it stands; `FINAL_FROM=8_repair` takes them from the post-route repair |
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
| `make prove-mutants` | the SymbiYosys proofs that mutants 23 and 107 cannot reach a port, each with a variant that must fail (outside CI, about 11 minutes) |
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
