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

![Routed layout of run r20, cells coloured by unit](runs/layout_r20.png)

The picture is the routed design of run r20 (runs/first_full_pass.rst, commit 28f8723),
drawn from its final database by `make routed-picture`: cells coloured by top-level unit,
macros labelled by unit and bank, clock tree and repair buffers in grey tones. Cells whose
names lost their hierarchy in synthesis take the unit of most of their neighbours in the
netlist, so the boundaries between units are approximate.

## Status

The first full pass has run: the design was routed without violations, streamed to GDS and
judged by a full `signoff run` (run r24, runs/first_full_pass.rst). Its verdict was
**SIGNOFF FAIL**: setup, hold, slew, clock slew and IR drop miss. The design is **not signed
off**. signoff/pending lists every failing item with its figure; the clock slew rows were
added after the run, which is why it read FAIL and not OPEN. The run judged the routed
database before its post-route repair (`make final gds FINAL_FROM=8_route`), since the
repair's route had not finished.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit throughput | 1 group a cycle | 1.000 group a cycle | bench `+test=workload`, f01, c67aa01 |
| Cache latency at full rate | up to 7 cycles | one request a cycle at latency 7 | bench `+test=long_latency`, f01, c67aa01 |
| Fill notice to replayed request | at most 5 cycles | 3 cycles, 4 with the park bypass | bench `+test=fill_same_cycle`, f01, c67aa01 |
| Size at first synthesis | about 50,000 cells | 59,484 logic cells at LANES = 4 | r01, 8ff67a8 |
| Setup at SS, routed | met | **-148.6 ps**, 518 endpoints | r24, 88a0fc0 |
| Hold at FF, routed | met | **-9.0 ps**, 9 endpoints | r24, 88a0fc0 |
| Slew | 320 ps | **3,128 pins over** at SS, up to 460 ps | r24, 88a0fc0 |
| Clock slew at TT | at most 60 ps | **75.0 ps** at 5 of 14,042 clock pins | r24, 88a0fc0 |
| Port registers about the mean arrival | 62.5 ps (5%) | 61.2 ps at SS | r24, 88a0fc0 |
| Power on the workload | no limit | 102.08 mW | r24, 88a0fc0 |
| Static IR drop | at most 2.5% per rail | **3.78%** on VDD, 3.62% on VSS | r24, 88a0fc0 |
| Detailed route | no violation | 0 violations, 0 antenna violations | r20, 28f8723 |
| SLVT share | at most 28% of cells | 4.22% (`make check-vt`) | r24, 88a0fc0 |
| No unknown control output after reset (Icarus) | none | none (`make check-reset-x`) | 99aba0c |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | r24, 88a0fc0 |
| Coverage | 90% of lines and branches | 100%, nothing uncovered | r24, 88a0fc0 |
| Replay protocol (Murphi) | no error or deadlock | both models pass, both faulty variants fail | `make model`, df77783 |

Passed in r24: lock, placement, size, structure, grid, macros, design, crossings, equiv, lvs,
parasitics, corners, coverage, power, bench, routing, rtl, gatesim, drc (on 52 of 260
windows), mutants, exceptions, constrained, sdc and goals. The project's own checks (scan
shift on the final netlist, reset in four states, SLVT share, floorplan) pass on the same
database.

The design is one flat level, so flat timing across a hierarchy does not apply.

RTL freeze is declared at commit c67aa01, the last commit that changed rtl/. Its outline,
which 52% starting utilization gave on the final netlist, is a die of 196.128 µm by
124.200 µm (core 191.808 µm by 119.880 µm). From here on an RTL change needs a reason from a
report, a review or a failing test, given in its commit and its run record. No RTL change
was made on this pass. Its setup misses come from routed wire capacitance that the flow's
repairs did not see (r21), so the fix starts in the flow; should the wakeup loop still miss
with a calibrated flow, an RTL change there will carry that report as its reason.

Closed: the specification and interface, the replay-protocol models, the full-size RTL at
`LANES = 4`, the testbench with its twelve runs, the mutant and coverage checks (coverage in
CI), the SDC for both modes, scan stitching with its shift simulation, the clock tree stage,
global and detailed routing without overflow or violations, the GDS, and the function, logic,
LVS, routing, placement, grid, macro and power checks of the sign-off command.

Open:

- Setup at SS misses by 148.6 ps after extraction, against 47.6 ps at global route. The
  extracted wire capacitance is about 25% above the flow's estimate, so the repairs before
  routing sized the wakeup loop, the extract network and the age matrix for lighter wires.
  The next step is to calibrate the flow's layer RC to the extraction rules.
- The post-route repair (then called the ECO stage, run r23) repaired slew, setup and hold on
  the routed SPEF, but its route stopped on a pin without access point (DRT-1231) after 54
  minutes, and its second attempt was stopped unfinished to free the machine. The stage is
  now `make repair`, which clears the nets of the cells beside every new, resized or moved
  cell before it routes; it has not yet run.
- Hold at FF misses by 9.0 ps from `l1_rsp_data[26]` and by 1.8 ps or less on eight
  internal paths, and 3,128 pins exceed the slew limit at SS.
- The clock slew at TT is 75.0 ps against 60 ps at five `u_merge.xbar_data` flops, and the
  port registers of `clk` spread 61.2 ps from the mean arrival, within the sign-off limit
  but over the 30 ps that the clock tree stage aims at.
- Static IR drop is 3.78% against 2.5%, worst at merge bank 6's macro. The cause has not been
  analysed.
- The clock tree stage (runs/clock_tree.rst, runs/netlist_names.rst) leaves some macro clock
  pins 10 to 33 ps from their targets and 19 of the 60 clock-gate groups 20 to 33 ps behind
  the ungated registers' mean (r15), and inserts 7,382 hold buffers, more than the plan's
  estimate.
- Two mutants of the first set and three of the second survive (r24); runs/function_checks.rst
  says why each has no test yet.
- The size exceeds the plan's 50,000 cells at every lane count (runs/r01_first_synthesis.rst).
- The known weaknesses listed in doc/specification.rst.

## Using the repository

The project needs these installed tools: **`signoff`** (the project's sign-off command,
version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, GNU make, and
`rumur` (from Debian) for `make model`. The ASAP7 kit is read in place from the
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
| `make repair` | extracts the routed database (8_route.spef), repairs it on that SPEF at SS, TT and FF, and routes the changed nets and their neighbours' nets again (8_repair.odb) |
| `make final` | the final database, DEF, netlist and SPEF, from the post-route repair; `FINAL_FROM=8_route` takes them from the detailed route as it stands |
| `make signoff` | rebuilds everything to the GDS, then runs `signoff run signoff/vlu.toml` and the project's own checks below (hours, outside CI) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-scan` | shifts a pattern through every chain of the stitched netlist |
| `make check-reset-x` | simulates both resets in four states (Icarus) and fails on any unknown control output |
| `make check-vt` | holds the SLVT share of a database's cells to 28% (`VT_DB=...`, default the final database) |
| `make picture` | draws the placed layout (build/vlu/reports/4_place.png) |
| `make routed-picture` | draws the final database by unit (build/vlu/reports/9_final.png) |
| `signoff run signoff/vlu.toml -D build=DIR` | judges the views of another build folder |
| `make bench` | `signoff run signoff/vlu.toml --only lock,design,bench` |
| `make model` | the Murphi models of the replay protocol (outside CI, about 5 minutes) |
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
