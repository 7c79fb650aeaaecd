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

![Placed layout: merge banks in blue, replay banks in red, cell density in grey and flops in green](runs/place_lanes4.png)

The picture is the placed design of run r07 (runs/place_timing.rst), the CI placement of commit c67aa01, drawn by `make picture`.

## Status

This is the trial netlist: the full-size RTL, its testbench and models, the constraints and
the flow through placement. Scan stitching, the clock tree, routing, GDS and the full
sign-off run come next. The design is **not signed off**: no full `signoff run` has been made.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit throughput | 1 group a cycle | 1.000 group a cycle | bench `+test=workload`, f01, c67aa01 |
| Cache latency at full rate | up to 7 cycles | one request a cycle at latency 7 | bench `+test=long_latency`, f01, c67aa01 |
| Fill notice to replayed request | at most 5 cycles | 3 cycles, 4 with the park bypass | bench `+test=fill_same_cycle`, f01, c67aa01 |
| Size at first synthesis | about 50,000 cells | 59,484 logic cells at LANES = 4 | r01, 8ff67a8 |
| Setup WNS at SS after placement | no worse than -62 ps | -1.8 ps (TNS -1.8 ps) | r07, c67aa01 |
| SLVT share | at most 28% of cells | 5.0% after placement | r07, c67aa01 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | f01, c67aa01 |
| Coverage (joins CI at RTL freeze) | 90% of lines and branches | passed | f00, b22cab5 |
| Replay protocol (Murphi) | no error or deadlock | both models pass, both faulty variants fail | `make model`, df77783 |

Closed: the specification and interface, the replay-protocol models, the full-size RTL at
`LANES = 4` (chosen at the first synthesis), the testbench with its twelve runs and the
mutant check, the SDC for both modes, and the flow through placement with its early sign-off
and floorplan checks.

Open:

- Clock tree (with the macros' clocks about 40 ps early), routing, GDS and the full sign-off
  run in both modes and at every corner. The scan chains are stitched and pass the shift
  simulation (`make scan`, `make check-scan`, run r09, runs/scan_chains.rst), but no later
  stage uses them yet and their shift-mode timing is not checked. A stock clock tree on r07's placement
  gave 375 ps of skew between the clock gates and the registers (run r08,
  runs/cts_probe.rst).
- Routing: a global route of r05's placement left 34 overflows, most of them below replay
  pair 1 (run r06, runs/route_probe.rst); detailed routing has not been run.
- The wakeup loop's path into the replay macros' read address has no margin after placement
  (r05, r07). The plan clocks the macros about 40 ps early, so it will need about 40 ps more
  once the clock tree is built.
- The size exceeds the plan's 50,000 cells at every lane count (runs/r01_first_synthesis.rst).
- Five mutants survive the bench; runs/function_checks.rst says why each has no test yet.
- The known weaknesses listed in doc/specification.rst.

## Using the repository

The project needs these installed tools: **`signoff`** (the project's sign-off command,
version 1.6d), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, GNU make, and
`rumur` (from Debian) for `make model`. The ASAP7 kit is read in place from the
OpenROAD flow scripts' platform (`$FLOW_HOME/platforms/asap7`); no kit file is copied into
the repository.

The test command is:

    make ci

It runs `signoff run signoff/vlu.toml --only lock,design,bench,mutants` beside the flow
through placement (`make place`), then `signoff run signoff/vlu.toml --early` on the placed
database and the floorplan check (`make check-floorplan`). `.ci/run` installs what it needs
and calls it. On this 15-core machine it takes 20 to 25 minutes, most of it in timing-driven
global placement.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, with a database in build/vlu/; a stage is redone when the content of its inputs changes |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make scan`, `make check-scan` | stitches 16 chains on clk and 1 on pclk by location, and shifts a pattern through every chain of the netlist |
| `make picture` | draws the placed layout (build/vlu/reports/4_place.png) |
| `make bench` | `signoff run signoff/vlu.toml --only lock,design,bench` |
| `make model` | the Murphi models of the replay protocol (outside CI, about 5 minutes) |
| `python3 tests/gen_cases.py` | regenerates the testbench cases in tests/cases/ from model/vlu_ref.py |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench (`vlu_tb`) |
| model/ | the reference model, the macro's simulation model and the Murphi models |
| tests/ | the case generator and its cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the Yosys and OpenROAD scripts, one a stage, and their settings by stage |
| scripts/ | CI, the floorplan check and the layout picture |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | the specification, interface, replay protocol, design review and integration notes |
| runs/ | the run table (runs.csv), one record a run that decided something, and the layout picture |

The design is one flat level, so flat timing across a hierarchy does not apply.
