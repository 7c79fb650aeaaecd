# Post-route repair

source flow/settings/route.tcl
# Hold is repaired at the typical corner too, where sign-off's clock slew and hold figures
# differed from the fast corner's on run r24
set lib_corners {SS TT FF}
source flow/platform.tcl
set_thread_count $repair_threads
read_db $build_dir/8_route.odb
setup_design
set reports $build_dir/reports
file mkdir $reports
# The SDC's port delays refer to the register nearest the mean clock arrival, which the sign-off
# helper picks when the SDC is read: read it with the parasitics in place, as sign-off does,
# and the parasitics again after it, since its set_load is timed wrongly until they are.
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/8_route.spef
}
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
puts "Before the repair: $setup_misses setup and $hold_misses hold endpoints, $slew_misses slew and $cap_misses capacitance violations"
report_worst_slack -min -digits 1

if {$setup_misses + $hold_misses + $slew_misses + $cap_misses == 0} {
    puts "Nothing to repair"
    write_db $build_dir/8_repair.odb
    report_step "write"
    exit 0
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
set places {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The incremental global route of the changed nets takes the flow's layers; without them run
# r48's routes of cleared nets were free to use any layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_step "repair_design"
puts "Slew and capacitance violations left: [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns $repair_tns_percent -max_passes $repair_max_passes
report_step "setup repair"
# What the repair believes: new nets have no extracted parasitics until the next extraction
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $routed_hold_margin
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
# Pad the new and resized cells by a site on each side, so that they leave the pins of their
# neighbours an access point
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dpl::set_padding_inst $inst $repair_padding $repair_padding
        lappend padded $inst
    }
}
puts "Cells padded for legalization: [llength $padded]"
detailed_placement
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"
check_placement -verbose

# Clear the wires of every net whose pins changed or moved, so that the router takes it anew
set after [net_signatures]
set changed 0
set changed_clock 0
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
    if {[$net getSigType] eq "CLOCK"} {
        incr changed_clock
        puts "Clock net changed by the repair: $name"
    }
}
puts "Nets changed by the repair: $changed, $changed_clock of them clock nets"

source flow/worker_edges.tcl

# Clear the wires of every signal net that the detailed route left in violation, so that the
# repair's route takes them anew rather than around the old shapes (r45 ended on one M3
# spacing violation beside a grid via stack)
set route_report $reports/8_route_drc.rpt
if {![file exists $route_report]} {
    error "no violation report of the detailed route, $route_report"
}
set stream [open $route_report]
set violation_nets {}
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "$route_report names an unknown net $name"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set violation_nets [$net getName] $net
        }
    }
}
close $stream
foreach net [dict values $violation_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets cleared for a violation left by the detailed route: [dict size $violation_nets]"

# Count the cells that the repair added, resized or moved
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        incr touched
    }
}
puts "Cells new, resized or moved: $touched"
global_route -end_incremental -congestion_report_file $reports/8_repair_congestion.rpt
report_step "incremental global route"

filler_placement $routed_filler_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Keep the repaired database before routing, for a restart of the route alone
write_db $build_dir/8_repair_placed.odb

# The repairs above take the repair's threads; the router takes the route stage's, since its
# first iteration visits the whole die as a first route does (r48: 91 minutes at 8 threads)
set_thread_count $route_threads

# Find any pin left without an access point now, in minutes, rather than late in the
# route's first iteration
if {[catch {pin_access} message]} {
    error "pin access failed before the route: $message"
}
report_step "pin access"
# Should the router still stop on a pin without an access point (DRT-1231), clear that pin's
# net too and route again
set attempts 0
while {[catch {detailed_route -output_drc $reports/8_repair_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1} message]} {
    if {[incr attempts] > $repair_route_attempts || ![regexp {DRT-1231} $message]} {
        error $message
    }
    set cleared 0
    foreach line [split [read [set stream [open $::env(REPAIR_LOG)]]] "\n"] {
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
check_antennas -report_file $reports/8_repair_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $build_dir/8_repair.odb
report_step "write"
