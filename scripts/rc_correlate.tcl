# Estimated against extracted setup slack

# Compares, on the worst setup endpoints of a routed design's extraction, the slack that the
# flow estimates from a global route of the same netlist. Reads RC_GROUTE_DB (a global-route
# database), RC_SPEF (the extraction of its detailed route) and RC_TABLE (output file).
set lib_corners SS
source flow/settings/route.tcl
# The route settings name both corners, and setup needs only SS
set lib_corners SS
source flow/platform.tcl
foreach name {RC_GROUTE_DB RC_SPEF RC_TABLE} {
    if {![info exists ::env($name)]} {
        error "rc_correlate: $name is not set"
    }
}
# The global route's adjustments must be those of the route that was extracted
if {[info exists ::env(RC_LAYER_ADJUSTMENTS)]} {
    set layer_adjustments $::env(RC_LAYER_ADJUSTMENTS)
}
set endpoint_count 100
if {[info exists ::env(RC_ENDPOINTS)]} {
    set endpoint_count $::env(RC_ENDPOINTS)
}

read_db $::env(RC_GROUTE_DB)
setup_design

# Scale the platform's via resistances (RC_VIA_SCALE) for the vias that only the detailed
# route makes. The flow's own tables carry layer rows only.
if {[info exists ::env(RC_VIA_SCALE)]} {
    set stream [open $platform_dir/setRC.tcl]
    set via_count 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
            set_layer_rc -via $via -resistance [expr {$resistance * $::env(RC_VIA_SCALE)}]
            incr via_count
        }
    }
    close $stream
    if {$via_count == 0} {
        error "rc_correlate: no via resistance in $platform_dir/setRC.tcl"
    }
    puts "Scaled the resistance of $via_count via layers by $::env(RC_VIA_SCALE)"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Extracted slack of the worst endpoints
read_spef $::env(RC_SPEF)
set extracted {}
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 [expr {$endpoint_count - 1}]] {
    dict set extracted [$path_end pin] [list [expr {[$path_end slack] * 1e12}] \
        [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}]]
}
if {[dict size $extracted] < $endpoint_count} {
    error "rc_correlate: only [dict size $extracted] endpoints found"
}
puts "Read the extracted slack of [dict size $extracted] endpoints"

# Write the data nets of the worst extracted paths to RC_PATH_NETS, with how many of them
# each net is on
if {[info exists ::env(RC_PATH_NETS)]} {
    set path_net_endpoints 500
    if {[info exists ::env(RC_PATH_NET_ENDPOINTS)]} {
        set path_net_endpoints $::env(RC_PATH_NET_ENDPOINTS)
    }
    set path_ends [find_timing_paths -path_delay max -group_path_count $path_net_endpoints \
        -endpoint_path_count 1 -sort_by_slack]
    set path_ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] \
        0 [expr {$path_net_endpoints - 1}]]
    if {[llength $path_ends] < $path_net_endpoints} {
        error "rc_correlate: only [llength $path_ends] paths for RC_PATH_NETS"
    }
    set path_nets {}
    foreach path_end $path_ends {
        set slack [expr {[$path_end slack] * 1e12}]
        set start [[[$path_end path] start_path] pin]
        set seen {}
        foreach pin [[$path_end path] pins] {
            if {$pin eq $start} {
                break
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[dict exists $path_nets $name]} {
                lassign [dict get $path_nets $name] paths worst
                dict set path_nets $name [list [incr paths] [expr {min($worst, $slack)}]]
            } else {
                dict set path_nets $name [list 1 $slack]
            }
        }
    }
    set stream [open $::env(RC_PATH_NETS) w]
    puts $stream "net,paths,worst_slack_ps"
    dict for {name figures} $path_nets {
        puts $stream [format "%s,%d,%.1f" $name {*}$figures]
    }
    close $stream
    puts "Wrote the [dict size $path_nets] data nets of the worst $path_net_endpoints paths to $::env(RC_PATH_NETS)"
}

# Return the report_checks options that select one path by its pins and edges, so that the
# estimate is reported through the same stages as the extraction
proc path_selection {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    set first [lsearch -exact $pins $start]
    set text [sta::redirect_string_begin; report_checks -path_delay max -to $end -format full_clock_expanded \
        -fields {cap slew fanout input_pins net} -digits 2; sta::redirect_string_end]
    set through {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+[-0-9. ]+([\^v]) (\S+) \(} $line -> edge name]} {
            dict set through $name [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}]
        }
    }
    set arguments {}
    foreach pin [lrange $pins [expr {$first + 1}] end-1] {
        set name [get_full_name $pin]
        if {![dict exists $through $name]} {
            error "rc_correlate: no edge for $name in the report of [get_full_name $end]"
        }
        lappend arguments [dict get $through $name] $pin
    }
    return [list -from $start {*}$arguments -to $end]
}

# Report the worst paths stage by stage to RC_STAGES, keeping their pins and edges
set stage_paths {}
if {[info exists ::env(RC_STAGES)]} {
    set stage_count 20
    if {[info exists ::env(RC_STAGE_PATHS)]} {
        set stage_count $::env(RC_STAGE_PATHS)
    }
    set stage_stream [open $::env(RC_STAGES) w]
    foreach pin [lrange [dict keys $extracted] 0 [expr {$stage_count - 1}]] {
        set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
        set selection [path_selection $path_end]
        lappend stage_paths $selection
        puts $stage_stream "=== extracted [get_full_name $pin]"
        puts $stage_stream [sta::redirect_string_begin; report_checks -path_delay max {*}$selection \
            -format full_clock_expanded -fields {cap slew fanout input_pins net} -digits 2; sta::redirect_string_end]
    }
}

# Estimated slack of the same endpoints from a new global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer
global_route -congestion_iterations $congestion_iterations -allow_congestion

# Write the global route's wire by layer and the estimated parasitics
if {[info exists ::env(RC_GROUTE_LENGTHS)]} {
    report_wire_length -net * -global_route -verbose -file $::env(RC_GROUTE_LENGTHS)
}
if {[info exists ::env(RC_ESTIMATE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(RC_ESTIMATE_SPEF)
} else {
    estimate_parasitics -global_routing
}
puts "Estimated parasitics from the global route"

# Report the same paths on the estimate
if {[info exists ::env(RC_STAGES)]} {
    foreach selection $stage_paths {
        puts $stage_stream "=== estimated [get_full_name [lindex $selection end]]"
        puts $stage_stream [sta::redirect_string_begin; report_checks -path_delay max {*}$selection \
            -format full_clock_expanded -fields {cap slew fanout input_pins net} -digits 2; sta::redirect_string_end]
    }
    close $stage_stream
    puts "Wrote [llength $stage_paths] paths stage by stage to $::env(RC_STAGES)"
}

set stream [open $::env(RC_TABLE) w]
puts $stream "endpoint,extracted_ps,estimated_ps,difference_ps,arrival_difference_ps,required_difference_ps"
set differences {}
set arrival_total 0.0
set required_total 0.0
dict for {pin figures} $extracted {
    lassign $figures slack arrival required
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} {
        error "rc_correlate: [get_full_name $pin] has no estimated path"
    }
    set estimated [expr {[$path_end slack] * 1e12}]
    set difference [expr {$estimated - $slack}]
    set arrival_difference [expr {[$path_end data_arrival_time] * 1e12 - $arrival}]
    set required_difference [expr {[$path_end data_required_time] * 1e12 - $required}]
    set arrival_total [expr {$arrival_total + $arrival_difference}]
    set required_total [expr {$required_total + $required_difference}]
    lappend differences $difference
    puts $stream [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f" [get_full_name $pin] $slack $estimated $difference \
        $arrival_difference $required_difference]
}
close $stream

set sorted [lsort -real $differences]
set total 0.0
set within 0
foreach difference $differences {
    set total [expr {$total + $difference}]
    if {abs($difference) <= 15.0} {
        incr within
    }
}
puts [format "Endpoints %d, estimated minus extracted slack: mean %.1f ps, min %.1f, median %.1f, max %.1f, within 15 ps %d" \
    [llength $differences] [expr {$total / [llength $differences]}] [lindex $sorted 0] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $within]
puts [format "Mean estimated minus extracted data arrival %.1f ps, required time %.1f ps" \
    [expr {$arrival_total / [llength $differences]}] [expr {$required_total / [llength $differences]}]]
