# Scan chains by clock leaf

source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

# Return the driver instance of a net, or NULL
proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the scan flops of one chain in order, from its buffered scan input to its scan_out buffer
proc restitch_trace {chain} {
    global block scan_flop_pattern
    set net [$block findNet "scan_in_buffered_$chain"]
    if {$net eq "NULL"} {
        error "chain $chain has no net scan_in_buffered_$chain"
    }
    set out_buffer [restitch_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set flops {}
    while {1} {
        set next NULL
        set ends 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $out_buffer} {
                incr ends
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
                if {$next ne "NULL"} {
                    error "chain $chain forks at net [$net getName]"
                }
                set next $inst
            }
        }
        if {$next eq "NULL"} {
            if {$ends != 1} {
                error "chain $chain stops at net [$net getName] before its scan_out buffer"
            }
            return $flops
        }
        lappend flops $next
        if {[llength $flops] > 100000} {
            error "chain $chain does not end"
        }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at [$next getName], whose QN is open"
        }
    }
}

# Return a cell's centre in µm
proc restitch_xy {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the wire estimate (µm), neighbours on one leaf, and lags over the limit of a chain
proc restitch_measure {chain flops} {
    global block leaf_of arrival_of scan_restitch_lag_limit
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    set out_buffer [restitch_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set points [list [restitch_xy $in_buffer]]
    foreach inst $flops {
        lappend points [restitch_xy $inst]
    }
    lappend points [restitch_xy $out_buffer]
    set wire 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set shared 0
    set lags 0
    set worst 0.0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set launch [lindex $flops [expr {$i - 1}]]
        set capture [lindex $flops $i]
        if {![info exists leaf_of($launch)] || ![info exists leaf_of($capture)]} {
            continue
        }
        if {$leaf_of($launch) eq $leaf_of($capture)} {
            incr shared
        }
        set lag [expr {$arrival_of($capture) - $arrival_of($launch)}]
        if {$lag > $scan_restitch_lag_limit} {
            incr lags
        }
        set worst [expr {max($worst, $lag)}]
    }
    list $wire $shared $lags $worst
}

# Read the chains as stitched
set chain_count [expr {[dict get $scan_chain_counts clk] + [dict get $scan_chain_counts pclk]}]
set clk_chains [dict get $scan_chain_counts clk]
set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set old_chains $chain [restitch_trace $chain]
}
puts "Traced $chain_count chains of [tcl::mathop::+ {*}[lmap {chain flops} $old_chains {llength $flops}]] flops"

# Find each clk flop's clock leaf, the cell that drives its clock pin, and its arrival
set leaves {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    foreach inst [dict get $old_chains $chain] {
        set clock_net [[$inst findITerm CLK] getNet]
        set leaf [restitch_driver $clock_net]
        if {$leaf eq "NULL"} {
            error "clock net [$clock_net getName] of [$inst getName] has no driver"
        }
        set leaf_of($inst) $leaf
        set arrival_of($inst) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict lappend leaves $leaf $inst
    }
}
puts "Found [dict size $leaves] clock leaves of clk scan flops"

# Describe each leaf by its centre, mean arrival and flops, the flops ordered by height
set leaf_records {}
dict for {leaf flops} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sum_arrival 0.0
    set keyed {}
    foreach inst $flops {
        lassign [restitch_xy $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_arrival [expr {$sum_arrival + $arrival_of($inst)}]
        lappend keyed [list $inst $y]
    }
    set count [llength $flops]
    set ordered [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
    lappend leaf_records [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}] $ordered]
}

# Cut the leaves, taken by height, into bands of the chains' old lengths. A leaf that
# straddles a cut is split by height between the two bands.
set bands {}
set band 0
set band_length [llength [dict get $old_chains 0]]
set band_segments {}
set band_filled 0
foreach record [lsort -real -index 2 $leaf_records] {
    lassign $record leaf x y arrival flops
    while {[llength $flops] > 0} {
        set room [expr {$band_length - $band_filled}]
        set part [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        lappend band_segments [list $leaf $x $y $arrival $part]
        incr band_filled [llength $part]
        if {$band_filled == $band_length} {
            dict set bands $band $band_segments
            incr band
            set band_segments {}
            set band_filled 0
            if {$band < $clk_chains} {
                set band_length [llength [dict get $old_chains $band]]
            }
        }
    }
}
if {$band != $clk_chains || [llength $band_segments] > 0} {
    error "the leaves filled $band bands, not $clk_chains"
}

# Return a band's segments ordered east or west by windows of scan_restitch_window µm, and
# latest leaf first inside a window, so that a chain mostly steps to an earlier leaf
proc restitch_sweep {segments direction} {
    global scan_restitch_window
    set keyed {}
    foreach segment $segments {
        lassign $segment leaf x y arrival
        set window [expr {int(floor($x / $scan_restitch_window))}]
        if {$direction eq "west"} {
            set window [expr {-$window}]
        }
        lappend keyed [list $window $arrival $segment]
    }
    lmap item [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {lindex $item 2}
}

# Order each band east along its lower half and back west along its upper half, leaf by
# leaf, and each leaf's flops by nearest neighbour from the previous flop
set new_chains {}
dict for {chain segments} $bands {
    set by_height [lsort -real -index 2 $segments]
    set total [tcl::mathop::+ {*}[lmap segment $by_height {llength [lindex $segment 4]}]]
    set lower {}
    set upper {}
    set count 0
    foreach segment $by_height {
        if {$count < $total / 2} {
            lappend lower $segment
        } else {
            lappend upper $segment
        }
        incr count [llength [lindex $segment 4]]
    }
    set order {}
    set here [restitch_xy [$block findInst "scan_in_buffer_$chain"]]
    foreach segment [concat [restitch_sweep $lower east] [restitch_sweep $upper west]] {
        set pending {}
        foreach inst [lindex $segment 4] {
            lappend pending [list $inst {*}[restitch_xy $inst]]
        }
        while {[llength $pending] > 0} {
            lassign $here here_x here_y
            set best 0
            set best_distance 1e30
            set index 0
            foreach item $pending {
                set distance [expr {abs([lindex $item 1] - $here_x) + abs([lindex $item 2] - $here_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set item [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            lappend order [lindex $item 0]
            set here [lrange $item 1 2]
        }
    }

    # Move a synchronizer's first stage off the chain's end, taking the last other flop instead
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match $sync_first_stage_pattern [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $tail]
    dict set new_chains $chain $order
}

# Check that the new chains hold every clk flop once
set placed {}
foreach {chain flops} $new_chains {
    foreach inst $flops {
        if {[dict exists $placed $inst]} {
            error "[$inst getName] is in two chains"
        }
        dict set placed $inst $chain
    }
}
if {[dict size $placed] != [array size leaf_of]} {
    error "the new chains hold [dict size $placed] flops, the old ones [array size leaf_of]"
}

# Measure the old chains
set before {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    dict set before $chain [restitch_measure $chain [dict get $old_chains $chain]]
}

# Stitch each clk chain again between its own scan_in buffer and scan_out buffer
dict for {chain flops} $new_chains {
    set out_buffer [restitch_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set previous [$block findNet "scan_in_buffered_$chain"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous
}

# Trace the chains again and compare them with the plan
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    if {[restitch_trace $chain] ne [dict get $new_chains $chain]} {
        error "chain $chain does not trace as planned"
    }
}
estimate_parasitics -placement

# Report the chains before and after, in the format of the stitching report
set report [open $reports/6_cts_scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %10s" chain clock flops wire_um]
set summary {}
set old_total [dict create wire 0.0 shared 0 lags 0 worst 0.0]
set new_total [dict create wire 0.0 shared 0 lags 0 worst 0.0]
set pairs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set flops [restitch_trace $chain]
    lassign [restitch_measure $chain $flops] wire shared lags worst
    puts $report [format "%-6d %-6s %7d %10.1f" $chain $clock [llength $flops] $wire]
    if {$chain >= $clk_chains} {
        continue
    }
    lassign [dict get $before $chain] old_wire old_shared old_lags old_worst
    lappend summary [format "%-6d %7d %10.1f %10.1f %8d %8d %8d %8d %9.1f %9.1f" $chain [llength $flops] \
        $old_wire $wire $old_shared $shared $old_lags $lags $old_worst $worst]
    foreach {total wire shared lags worst} [list old_total $old_wire $old_shared $old_lags $old_worst \
        new_total $wire $shared $lags $worst] {
        dict set $total wire [expr {[dict get [set $total] wire] + $wire}]
        dict set $total shared [expr {[dict get [set $total] shared] + $shared}]
        dict set $total lags [expr {[dict get [set $total] lags] + $lags}]
        dict set $total worst [expr {max([dict get [set $total] worst], $worst)}]
    }
    incr pairs [expr {[llength $flops] - 1}]
}
close $report
puts [format "%-6s %7s %10s %10s %8s %8s %8s %8s %9s %9s" chain flops wire_old wire_new leaf_old leaf_new \
    lags_old lags_new worst_old worst_new]
puts [join $summary \n]
puts [format "Scan wire estimate %.0f µm before and %.0f µm after" [dict get $old_total wire] [dict get $new_total wire]]
puts [format "Neighbours on one clock leaf: %d of %d before, %d after" [dict get $old_total shared] $pairs \
    [dict get $new_total shared]]
puts [format "Neighbours whose capture lags the launch by over %.0f ps: %d before, %d after" \
    $scan_restitch_lag_limit [dict get $old_total lags] [dict get $new_total lags]]
puts [format "Largest lag %.1f ps before and %.1f ps after" [dict get $old_total worst] [dict get $new_total worst]]
report_step "scan restitching"
