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

![Placed layout: merge banks in blue, replay banks in red, cell density in grey and flops in green](runs/place_r15.png)

The picture is the placed design of run r15 (runs/netlist_names.rst, commit 39a2462), with the
replay pairs between the merge pairs, drawn by `make picture`.

## Status

This is the first pass toward a routed design. The flow runs from synthesis through scan
stitching, the clock tree and global routing; detailed routing has been started, and no
full `signoff run` has been made, so signoff/pending is still empty. The design is **not
signed off**.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hit throughput | 1 group a cycle | 1.000 group a cycle | bench `+test=workload`, f01, c67aa01 |
| Cache latency at full rate | up to 7 cycles | one request a cycle at latency 7 | bench `+test=long_latency`, f01, c67aa01 |
| Fill notice to replayed request | at most 5 cycles | 3 cycles, 4 with the park bypass | bench `+test=fill_same_cycle`, f01, c67aa01 |
| Size at first synthesis | about 50,000 cells | 59,484 logic cells at LANES = 4 | r01, 8ff67a8 |
| Setup WNS at SS after placement | no worse than -62 ps | +8.0 ps (TNS 0) | r15, 39a2462 |
| Setup and hold after the clock tree | met | +1.6 ps and +2.7 ps, placement parasitics | r15, 39a2462 |
| Global route overflow | none | none in the first pass, 7 after repair | r16, 42bb1bc |
| Setup and hold at global route | met | **-50.8 ps** (TNS -1,145 ps) and **-27.0 ps** | r16, 42bb1bc |
| SLVT share | at most 28% of cells | 4.29% at global route (`make check-vt`) | r16, 42bb1bc |
| No unknown control output after reset (Icarus) | none | none (`make check-reset-x`) | 99aba0c |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | r17, 42bb1bc |
| Coverage | 90% of lines and branches | 100% of 654 lines and 212 branches | r17, 42bb1bc |
| Replay protocol (Murphi) | no error or deadlock | both models pass, both faulty variants fail | `make model`, df77783 |

The sign-off command's function and logic groups (design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings) all pass on the netlist of the global-routed database
(run r17, runs/first_route.rst), which the final database will share apart from filler. The
timing, layout and deck groups have not been run.

The design is one flat level, so flat timing across a hierarchy does not apply.

RTL freeze is not declared yet: the full pass has not run to its end, and the setup miss at
`l1_req_ready` may call for an RTL change. The outline that 52% starting utilization gives on
the current netlist is a die of 196.128 µm by 124.200 µm (core 191.808 µm by 119.880 µm).

Closed: the specification and interface, the replay-protocol models, the full-size RTL at
`LANES = 4`, the testbench with its twelve runs, the mutant and coverage checks (coverage now
in CI), the SDC for both modes, scan stitching with its shift simulation, the clock tree
stage, and a global route without overflow. The cases of the plan's second review (R12 to
R14) have tests, and the floorplan moved the replay pairs between the merge pairs (R15).

Open:

- Timing at global route (r16, runs/first_route.rst): setup misses by up to 50.8 ps from the
  `l1_req_ready` port into the request queue and by up to 23 ps in the wakeup loop, hold by
  up to 27 ps into the request queue, and about 480 pins exceed the 320 ps slew limit. The
  stage repairs on the first route's parasitics only.
- Detailed routing, filler, the final database and GDS (`make route`, `make final`,
  `make gds`) have not finished a run, so the full `signoff run` (timing, layout, IR drop,
  power, DRC and LVS in both modes) has not been made. `make signoff` is in place for it.
- The clock tree stage (runs/clock_tree.rst, runs/netlist_names.rst) leaves some macro clock
  pins 10 to 33 ps from their targets and 19 of the 60 clock-gate groups 20 to 33 ps behind
  the ungated registers' mean (r15), and inserts 7,382 hold buffers, more than the plan's
  estimate.
- The port registers' spread about the mean arrival and the clock slew limit are not yet
  measured.
- The size exceeds the plan's 50,000 cells at every lane count (runs/r01_first_synthesis.rst).
- Two mutants of the first set and three of the second survive (r17); runs/function_checks.rst
  says why each has no test yet.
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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | one flow stage each, with a database in build/vlu/; a stage is redone when the content of its inputs changes |
| `make signoff` | rebuilds everything to the GDS, then runs `signoff run signoff/vlu.toml` and the project's own checks below (hours, outside CI) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-scan` | shifts a pattern through every chain of the stitched netlist |
| `make check-reset-x` | simulates both resets in four states (Icarus) and fails on any unknown control output |
| `make check-vt` | holds the SLVT share of a database's cells to 28% (`VT_DB=...`, default the final database) |
| `make picture` | draws the placed layout (build/vlu/reports/4_place.png) |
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
