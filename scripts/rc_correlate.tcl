# Estimated against extracted setup slack

# Compares, on the worst setup endpoints of a routed design's extraction, the slack that the
# flow estimates from a global route of the same netlist. Reads RC_GROUTE_DB (a global-route
# database), RC_SPEF (the extraction of its detailed route) and RC_TABLE (output file).
set lib_corners SS
source flow/settings/route.tcl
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

# Estimated slack of the same endpoints from a new global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
puts "Estimated parasitics from the global route"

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
