# Timing ECO on the routed database
#
# Reads 8_route.odb with the parasitics that flow/extract.tcl wrote for it, repairs slew,
# capacitance, setup and hold, and routes again only the nets whose pins the repair changed
# or moved. With nothing to repair, the routed database passes through unchanged.

source flow/settings/route.tcl
source flow/platform.tcl

# The ECO shares the machine with sign-off runs, so it takes fewer threads than the route
set eco_threads 8
set eco_route_attempts 4
set_thread_count $eco_threads
read_db $build_dir/8_route.odb
setup_design
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/8_route.spef
}

# Setup is counted and repaired as the func mode sees it, with the scan enable held low;
# hold with the enable free, which covers the shift paths too
set_case_analysis 0 [get_ports scan_en]
set setup_misses [sta::endpoint_violation_count max]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports scan_en]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "Before the ECO: $setup_misses setup and $hold_misses hold endpoints, $slew_misses slew and $cap_misses capacitance violations"
report_worst_slack -min -digits 1

if {$setup_misses + $hold_misses + $slew_misses + $cap_misses == 0} {
    puts "Nothing to repair"
    write_db $build_dir/8_eco.odb
    report_step "write"
    return
}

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
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
report_step "repair_design"
puts "Slew and capacitance violations left: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes
report_step "setup repair"
# What the repair believes: new nets have no extracted parasitics until the next extraction
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
report_step "hold repair"
report_worst_slack -min -digits 1

# Legalize only the new and resized cells: the others are locked while the placer runs
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Clear the wires of every net whose pins changed or moved, so that the router takes it anew
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "Nets changed by the ECO: $changed"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
report_step "incremental global route"

filler_placement $filler_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Keep the repaired database before routing, for a restart of the route alone
write_db $build_dir/8_eco_placed.odb
# The router can stop on a pin that has lost its access point beside a new or moved cell
# (DRT-1231), on a net that the ECO did not touch. That net's wires are then cleared too, and
# the route runs again.
set attempts 0
while {[catch {detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1} message]} {
    if {[incr attempts] > $eco_route_attempts || ![regexp {DRT-1231} $message]} {
        error $message
    }
    set cleared 0
    foreach line [split [read [set stream [open $::env(ECO_LOG)]]] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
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
check_antennas -report_file $reports/8_eco_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $build_dir/8_eco.odb
report_step "write"
