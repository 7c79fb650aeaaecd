# ECO repair and route

source flow/settings/route.tcl
source eco/settings.tcl
set lib_corners $eco_corners
source flow/platform.tcl
read_db $build_dir/1_swap.odb
setup_design
# Bar the banned cells of the flavours that the session reads
set_dont_use [lmap cell $kit_banned_cells {
    if {![llength [get_lib_cells -quiet */$cell]]} continue
    set cell
}]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/1_swap.spef
}
source flow/reports.tcl

# Print setup with the scan enable low, then hold, slew and capacitance with it free
proc report_eco_timing {step} {
    global reports
    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    set setup_misses [sta::endpoint_violation_count max]
    report_path_groups $reports/2_repair_${step}_path_groups.rpt
    unset_case_analysis [get_ports scan_en]
    report_worst_slack -min -digits 1
    set hold_misses [sta::endpoint_violation_count min]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts "Timing $step: $setup_misses setup and $hold_misses hold endpoints, $slew_misses slew and $cap_misses capacitance violations"
}

# Report the swapped design at the new capacitance
report_eco_timing before
report_step "timing before the repair"

# The pins of every net, with their cells and places, to find the nets that the repair
# touches: a resized cell's pins change shape even where the cell stays
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
remove_fillers
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, capacitance, setup and hold at every corner. The incremental global route takes
# the flow's layers and adjustments, as the post-route repair does (flow/repair.tcl).
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_step "repair_design"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns_percent \
    -max_passes $eco_repair_max_passes
report_step "setup repair"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
report_step "hold repair"

# Read the parasitics again and repair once more. On the first trial a fresh session read the
# age matrix at -1.1 ps after the repair, whose own figure for the worst setup slack was 7.6 ps.
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/1_swap.spef
}
report_eco_timing first
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns_percent \
    -max_passes $eco_repair_max_passes
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
report_step "second repair"
# What the repair believes: new nets have no extracted parasitics until the next extraction
report_eco_timing after
report_vt_mix

# Legalize only the new and resized cells: the others are locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"
check_placement -verbose

# Count the repair's cells against the swapped design
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed [expr {[dict size $places] + $added - [llength [$block getInsts]]}]
puts "Repair cells: $added added, $removed removed, $resized resized, $moved moved"

# Clear the wires of every net whose pins changed or moved, so that the router takes it anew
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
    if {[$net getSigType] eq "CLOCK"} {
        puts "Clock net changed by the repair: $name"
    }
}
puts "Nets changed by the repair: $changed"

source flow/worker_edges.tcl

# Find the cells that the swap or the repair made, resized or moved
set touched {}
set stream [open $build_dir/1_swap_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set touched $name $inst
    }
}
close $stream
set swap_cells [dict size $touched]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
            || [dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set touched $name $inst
    }
}
puts "Cells touched: $swap_cells by the swap, [dict size $touched] in all"

# Find the signal nets of every cell beside a touched cell, whose pins may have lost their
# access points. Cells are binned by location to find the neighbours.
set bin [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set neighbour_nets {}
dict for {name inst} $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $bin}]
    set y0 [expr {[$box yMin] - $bin}]
    set x1 [expr {[$box xMax] + $bin}]
    set y1 [expr {[$box yMax] + $bin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins [list $bx $by]]} {
                continue
            }
            foreach other [dict get $bins [list $bx $by]] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                        || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                        dict set neighbour_nets [$net getName] $net
                    }
                }
            }
        }
    }
}
puts "Routed nets of cells within $eco_neighbour_reach um of a touched cell: [dict size $neighbour_nets]"

# Clear the neighbours' nets only when asked. The swap touches about every tenth cell, so the
# neighbours take in most of the design; the route clears instead the nets that DRT-1231 names.
if {$eco_clear_neighbours} {
    dict for {name net} $neighbour_nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Neighbour nets cleared: [dict size $neighbour_nets]"
}

# Mark every net without wires for the incremental global route. The swap's nets changed in an
# earlier session, which the router has not seen, so each pin is connected again. The nets that
# the swap made have no global route at all, and are made anew instead.
set reroute 0
set made 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr reroute
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    if {[llength [$net getGuides]] == 0} {
        set name [$net getName]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        incr made
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
}
puts "Nets made anew: $made"
puts "Nets to route again: $reroute"
global_route -end_incremental -congestion_report_file $reports/2_repair_congestion.rpt
report_step "incremental global route"

# Check that every net to route has a global route
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unguided
    }
}
if {$unguided} {
    error "$unguided nets to route have no global route"
}

filler_placement $routed_filler_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Keep the repaired database before routing, for a restart of the route alone
write_db $build_dir/2_repair_placed.odb
report_step "write placed"
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
    puts "Stopped before the detailed route"
    exit 0
}

# The router can stop on a pin that has lost its access point beside a new or moved cell
# (DRT-1231), on a net that the repair did not touch. That net's wires are then cleared too, and
# the route runs again.
set attempts 0
while {[catch {detailed_route -output_drc $reports/2_repair_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1} message]} {
    if {[incr attempts] > $repair_route_attempts || ![regexp {DRT-1231} $message]} {
        error $message
    }
    set cleared 0
    foreach line [split [read [set stream [open $::env(REPAIR_LOG)]]] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names an unknown instance $inst_name"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    close $stream
    if {$cleared == 0} {
        error $message
    }
    puts "Cleared the wires of $cleared nets after DRT-1231, route attempt [expr {$attempts + 1}]"
}
report_step "detailed route"
check_antennas -report_file $reports/2_repair_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $build_dir/2_repair.odb
report_step "write"
