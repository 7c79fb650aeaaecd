# Router worker edges

# Clear the wires of every net that ends a wire on a router worker's edge over one of its own
# pins. The last routing pass splits wires at its workers' edges, and a later route over the
# same database, whose workers share those edges, then counts the pin into the worker on the
# far side of its access points and stops on DRT-1231 (r20's route at older_than[29]/SE, r22,
# r23 and r33).
set router_worker_gcells 7
set router_worker_offsets {0 -2 -5}
set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
set gcell_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set grid_origin [lindex $grid_x 0]
set worker_size [expr {$router_worker_gcells * $gcell_step}]
set worker_phases {}
foreach offset $router_worker_offsets {
    lappend worker_phases [expr {(-$offset * $gcell_step) % $worker_size}]
}
proc on_worker_edge {coordinate} {
    global grid_origin worker_size worker_phases
    return [expr {(($coordinate - $grid_origin) % $worker_size) in $worker_phases}]
}
# Clock nets keep their wires: on r48 the clock net clknet_2_1_0_clk_regs, routed again, carried
# 55.8 fF against 42.5 fF and 52.6 ps of wire delay against 14.3 ps, which put the replay bank
# registers under it 54 ps late and took the wakeup loop from -36.6 to -166.1 ps. Should one of
# them stop the route on DRT-1231, the retry below clears it.
set edge_nets 0
set edge_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr edge_clock_nets
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
        set points [list [$path cget -point]]
        while {[$paths getNextShape $shape]} {
            lappend points [$shape cget -point]
        }
        foreach point $points {
            set x [$point getX]
            set y [$point getY]
            if {![on_worker_edge $x] && ![on_worker_edge $y]} {
                continue
            }
            foreach box $pins {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
    }
    if {$hit} {
        odb::dbWire_destroy $wire
        incr edge_nets
    }
}
puts "Nets cleared for a wire end on a worker edge over a pin: $edge_nets (clock nets left as routed: $edge_clock_nets)"
