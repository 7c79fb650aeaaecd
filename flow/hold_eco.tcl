# Hold ECO on the routed database
#
# Reads 8_vt.odb and 8_route.spef (the threshold repair changes no wire, so the route's
# extraction stands for its wires) and finds every endpoint under the threshold repair's hold
# target at FF or TT, with the scan enable free. Each such endpoint gets delay buffers of the
# slow flavour in series ahead of its pin alone (insert_buffer -load_pins), one at a time until
# its slack reaches the target or hold_eco_max_buffers stand, as long as its setup slack keeps
# the routed margin and a reserve for the buffers' delay at SS. Only the new cells are
# legalized. The nets whose pins changed, and those that the detailed route left in violation
# (reports/8_route_drc.rpt), lose their wires and are routed again over the existing route.
# With neither, the database is written unchanged.
#
# Writes 8_hold.odb and reports/8_hold_buffers.txt.

source flow/settings/route.tcl
source flow/settings/hold_eco.tcl
set lib_corners {SS TT FF}
source flow/platform.tcl
set_thread_count $repair_threads
read_db $build_dir/8_vt.odb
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
set block [ord::get_db_block]
set target $vt_hold_target
if {[info exists ::env(HOLD_ECO_TARGET)]} {
    set target $::env(HOLD_ECO_TARGET)
}

proc report_state {label} {
    set_case_analysis 0 [get_ports scan_en]
    set wns [sta::worst_slack -max]
    set setup_misses [sta::endpoint_violation_count max]
    unset_case_analysis [get_ports scan_en]
    set holds {}
    foreach corner $::lib_corners {
        lappend holds $corner [format %.1f [sta::worst_slack -min -corner $corner]]
    }
    puts [format "%s: setup WNS %.1f ps, %d endpoints; hold worst by corner %s; %d hold endpoints" \
        $label $wns $setup_misses $holds [sta::endpoint_violation_count min]]
}

# The worst hold slack of one pin at FF and TT
proc hold_slack {pin} {
    set worst ""
    foreach corner {FF TT} {
        set ends [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 \
            -endpoint_path_count 1]
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no hold path to $pin"
    }
    return $worst
}

report_state "Before the ECO"

# Endpoints under the target, by name
set endpoints {}
foreach corner {FF TT} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $target]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
    }
}
puts "Hold endpoints under $target ps at FF or TT: [dict size $endpoints]"

# The signal nets that the detailed route left in violation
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
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "$route_report names an unknown net $name"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set violation_nets [$net getName] 1
        }
    }
}
close $stream
puts "Signal nets in a violation of the detailed route: [dict size $violation_nets]"

if {[dict size $endpoints] == 0 && [dict size $violation_nets] == 0} {
    puts "Nothing to repair"
    write_db $build_dir/8_hold.odb
    report_step "write"
    exit 0
}

# The pins of every net, with their cells and places, to find the nets that the ECO touches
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
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffers in series ahead of each endpoint. A net that loses a pin loses its extracted
# parasitics in the timer, so its other loads read faster than routed; an endpoint's own
# slack is read again after each buffer.
set added 0
set skipped 0
set stream [open $reports/8_hold_buffers.txt w]
puts $stream "# endpoint slack_before slack_after buffers, written by flow/hold_eco.tcl"
dict for {name slack_before} $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $routed_setup_margin + $hold_eco_setup_reserve} {
        puts "Passed over $name: hold $slack_before ps, setup $setup ps"
        puts $stream "$name [format %.1f $slack_before] - 0 (setup $setup ps)"
        incr skipped
        continue
    }
    set dbinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$dbinst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    set slack $slack_before
    set count 0
    while {$slack < $target && $count < $hold_eco_max_buffers} {
        incr added
        incr count
        insert_buffer -buffer_cell $hold_eco_cell -load_pins $pin -location [list $x $y] \
            -buffer_name hold_eco_$added -net_name hold_eco_net_$added
        set slack [hold_slack $pin]
    }
    puts [format "%s: hold %.1f to %.1f ps with %d buffers" $name $slack_before $slack $count]
    puts $stream [format "%s %.1f %.1f %d" $name $slack_before $slack $count]
}
close $stream
puts "Buffers added: $added; endpoints passed over for setup: $skipped"
report_state "After the buffers (nets with a changed pin read without parasitics)"

# Legalize only the new cells: the others are locked while the placer runs, and the new ones
# are padded by a site on each side to leave their neighbours' pins an access point
set locked {}
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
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
check_placement -verbose

# Clear the wires of every net whose pins changed or moved
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        error "the ECO changed the clock net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "Nets changed by the ECO: $changed"
foreach name [dict keys $violation_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets cleared for a violation left by the detailed route: [dict size $violation_nets]"
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
            [dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "the ECO moved or changed $moved existing cells"
}

source flow/worker_edges.tcl
global_route -end_incremental -congestion_report_file $reports/8_hold_congestion.rpt
report_step "incremental global route"

filler_placement $routed_filler_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
if {[catch {pin_access} message]} {
    error "pin access failed before the route: $message"
}
report_step "pin access"
# Should the router stop on a pin without an access point (DRT-1231), clear that pin's net
# too and route again
set attempts 0
while {[catch {detailed_route -output_drc $reports/8_hold_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1} message]} {
    if {[incr attempts] > $repair_route_attempts || ![regexp {DRT-1231} $message]} {
        error $message
    }
    set cleared 0
    foreach line [split [read [set log [open $::env(REPAIR_LOG)]]] "\n"] {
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
    close $log
    if {$cleared == 0} {
        error $message
    }
    puts "Cleared the wires of $cleared nets after DRT-1231, route attempt [expr {$attempts + 1}]"
}
report_step "detailed route"
check_antennas -report_file $reports/8_hold_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
if {![file exists $reports/8_hold_drc.rpt]} {
    error "the ECO's route wrote no violation report"
}
set stream [open $reports/8_hold_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
    puts "WARNING: the ECO's route ends with $violations violations ($reports/8_hold_drc.rpt)"
} else {
    puts "The ECO's route ends with no violations"
}
write_db $build_dir/8_hold.odb
report_step "write"
