# Routing settings

set sdc_file constraints/vlu_func.sdc
set lib_corners {SS FF}

# Routing has the machine to itself, so it takes more threads than the other stages
set route_threads 14
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}

# Signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the grid
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5

# Global routing capacity adjustments by layer. M2 and M3 keep the platform's 0.25 for pin
# access; the upper layers carry long wires and the macros' detours, so they keep more of
# their tracks. Adjustments of 0.50, 0.40 and 0.25 on M2 to M4, meant to move long wires off
# them, stopped run r26 with GRT-0232 at its incremental route and raised the first route's
# overflow from 32 to over 57 on the same database (r34, runs/closure_pass.rst).
set layer_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.05 M7 0.05}

# Rip-up rounds against overflow. Each round takes about a minute at this size and the
# overflow of the clock tree database does not clear in 15, so the stage stops early and
# reports what is left.
set congestion_iterations 5

# Repair at global route
# Slew and capacitance margins (%) of repair_design. Routed wires came out heavier than the
# estimates on run r21, which left 3,128 slew misses at the slow corner.
set slew_margin 15
set cap_margin 10
# Fanout limit of the repairs at global route. Two mux select nets of 187 loads each, from
# buffers of the placement repair, met the slew limit on the global route's estimate of r85
# and read up to 443 ps at SS routed, 155 of its 262 slew misses. The limit lies above the
# largest net of the fan-out trees built by location (113 loads), which keep their shape.
set repair_max_fanout 128

# Resistance factor on the layer RC at global route. On the r20 route the detailed route's wire
# delay of the worst 20 paths came out 1.57 times the calibrated estimate with nearly the same
# load, because detailed routing makes twice the vias and puts the resistance between the
# driver and the far loads (runs/rc_calibration.rst, attempt 3); a factor of 1.39 brought it to
# 1.06. Run r45 showed the same on the core reset tree: its long buffer-to-buffer wires read
# 1.55 to 1.61 times their estimated delay routed, the path went from +102.0 ps at global route
# to -59.6 ps, and its routed input slews reached 259 to 313 ps against 184 to 197 ps
# estimated, the slew misses of sign-off. The factor applies to the global route's estimate
# (layer rows) only; the placement estimate that the hold repairs read keeps the calibrated
# resistance, so hold is repaired on the faster wires.
# Run r49 repaired on the factor 1.39: its repair_design runs and last setup repair inserted
# about 1,300 more buffers than r45's, the cells below the replay macros' pin edges rose by a
# fifth, and its detailed route had 266 violations left after 16 iterations and 169 minutes,
# where r45's converged in 158 (runs/closure_pass.rst). The stage is back at the calibrated
# resistance (factor 1), and the post-route repair on the extracted route takes the long
# wires' extra delay and slew, which it reached on r45's extraction (+20.2 ps, r48).
set groute_resistance_factor 1.0

# Setup margin (ps) of the repairs at global route. It stands for the estimate's optimism on
# the worst paths, which read 55 to 113 ps better estimated than extracted on the r20 route
# with the calibrated layer RC (runs/rc_calibration.rst).
set setup_margin 50.0
set repair_tns_percent 100
set repair_max_passes 100

# Hold margin (ps) at global route. Sign-off's fast-corner hold read up to 14 ps worse than
# the flow's 5 ps margin gave on the r20 route, and every hold buffer added after routing
# costs a reroute of its neighbourhood.
set hold_margin 15.0
# Setup slack that the first hold repair keeps (ps), for the loss from placement to route
# parasitics; the l1_req_ready paths lost about 50 ps between the repairs and the second
# route on run r16
set hold_setup_margin 50.0
# The last hold repair runs on global-route parasitics with at most this many hold endpoints
# missing, since each hold buffer then reroutes its nets, and on placement parasitics beyond.
# Placement parasitics read the gated trees' clock, such as a replay bank's age_clk, up to
# 90 ps earlier at FF than the route does: on r79, 403 endpoints missed, the repair fell back
# to them, and the stage ended at -20.3 ps of hold. On r19 the repair on route parasitics took
# 369 endpoints with 1,187 hold buffers within a 1,467 s stage.
set last_hold_endpoint_limit 2000

# Detailed routing
set droute_end_iteration 64

# Filler, decaps first and the smallest last. Each flavour's implant needs filler of its own
# kind: the filler placer stops (DPL-0050) on a flavour in the rows that it has no filler for.
# Up to the detailed route the rows hold the two flavours of synthesis. The stages after it
# (post-route repair, threshold repair, hold ECO, kit-update ECO) can put RVT cells in the rows,
# so their filler lists take all three flavours.
set filler_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set routed_filler_cells $filler_cells
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend routed_filler_cells ${cell}_ASAP7_75t_R
}

# Post-route repair on the extracted route. It shares the machine with sign-off runs, so it
# takes fewer threads than the route.
set repair_threads 8
set repair_route_attempts 4
# Setup margin (ps) on routed parasitics, kept for the late kit update's heavier wires
set routed_setup_margin 20.0
# Hold margin (ps) on routed parasitics, over the 9 ps by which sign-off's fast-corner hold
# read worse than the flow's on run r24
set routed_hold_margin 12.0
# Threshold repair after routing (make vt): hold target (ps) on the routed extraction at FF and
# TT, over the 5 ps by which sign-off's fast-corner hold read worse than the flow's on r55's
# route (r58), and the setup slack (ps) over the routed margin that a buffer must keep before
# it takes a slower flavour for hold, for the flavour's added delay at SS
set vt_hold_target 8.0
set vt_hold_setup_reserve 25.0
# Sites of padding on each side of a new or resized cell while it is legalized
set repair_padding 1
