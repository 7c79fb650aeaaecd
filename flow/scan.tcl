# Scan chain stitching

source flow/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
read_db $build_dir/4_place.odb
setup_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# Return the clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$driver getName] ($master)"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Return a cell's centre in µm
proc cell_xy {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the scan flops and sort them by clock
set domains {}
foreach clock $scan_clocks {
    dict set domains $clock {}
}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked by $clock, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}
dict for {clock flops} $domains {
    puts "[llength $flops] scan flops on $clock"
}

# Order a lane of flops up and down columns, west to east or east to west
proc serpentine {flops direction} {
    global scan_column_width dbu
    set width [expr {round($scan_column_width * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $width}]
        if {$direction eq "west"} {
            set column [expr {-$column}]
        }
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Split each clock's flops into bands of equal count by height, and order each band east
# along its lower half and back west along its upper half
set chains {}
set chain 0
foreach clock $scan_clocks {
    set count [dict get $scan_chain_counts $clock]
    set flops [lsort -integer -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lsort -integer -index 2 [lrange $flops $first $last]]
        set half [expr {[llength $members] / 2}]
        set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] east] \
            [serpentine [lrange $members $half end] west]]
        set order [lmap flop $order {lindex $flop 0}]

        # Move a synchronizer's first stage away from the chain's end, so that its output
        # feeds its second stage and the next scan input but never a scan_out port
        set index [expr {[llength $order] - 1}]
        while {$index >= 0 && [string match $sync_first_stage_pattern [[lindex $order $index] getName]]} {
            incr index -1
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set tail [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $tail]

        dict set chains $chain [dict create clock $clock flops $order]
        incr chain
    }
}

# Stitch each chain from its scan_in buffer through every flop to its scan_out buffer
set buffer_master [[ord::get_db] findMaster $scan_in_buffer]
set core [$block getCoreArea]
dict for {chain spec} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $chain has no scan_in or scan_out port"
    }

    # Buffer the scan input beside its pin
    set pin_y [[$scan_in getBBox] yMin]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set row_height_dbu [expr {round($row_height * $dbu)}]
    $buffer setLocation [$core xMin] [expr {max([$core yMin], min($pin_y, [$core yMax] - $row_height_dbu))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    # Chain the flops, each SI from the previous QN
    foreach inst [dict get $spec flops] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_qn_[$inst getId]]
            $qn connect $previous
        }
    }

    # Move the output buffer's input from the RTL's tie-low to the last flop
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    dict set chains $chain out_buffer $driver
    dict set chains $chain in_buffer $buffer
}

# Remove the tie cells left driving nothing
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "Removed $removed idle tie cells"

# Check that every scan flop's SI is on a chain
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
            error "[$inst getName] is on no chain"
        }
    }
}

# Legalize the new buffers
detailed_placement
check_placement -verbose
write_db $build_dir/5_scan.odb
report_step "stitching and legalization"

# Report each chain's length and estimated wire, cell to cell in x plus y
set report [open $reports/5_scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %10s" chain clock flops wire_um]
set total_wire 0.0
set lengths {}
dict for {chain spec} $chains {
    set points [list [cell_xy [dict get $spec in_buffer]]]
    foreach inst [dict get $spec flops] {
        lappend points [cell_xy $inst]
    }
    lappend points [cell_xy [dict get $spec out_buffer]]
    set wire 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set length [llength [dict get $spec flops]]
    lappend lengths $length
    set total_wire [expr {$total_wire + $wire}]
    puts $report [format "%-6d %-6s %7d %10.1f" $chain [dict get $spec clock] $length $wire]
}
close $report
puts [read [open $reports/5_scan_chains.rpt]]
puts [format "Total scan wire estimate %.0f µm, clk chains %d to %d flops" $total_wire \
    [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]]]
