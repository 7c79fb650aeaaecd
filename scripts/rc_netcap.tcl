# Estimated wire capacitance of every net

# Routes a detailed-routed database globally again, as the flow's global-route stage does,
# estimates its parasitics from that route and writes each signal net's estimated wire
# capacitance (fF) to RC_NETCAP, for a comparison with the extraction of the same route.
set lib_corners SS
source flow/settings/route.tcl
set lib_corners SS
source flow/platform.tcl
foreach name {RC_ROUTED_DB RC_NETCAP} {
    if {![info exists ::env($name)]} {
        error "rc_netcap: $name is not set"
    }
}
read_db $::env(RC_ROUTED_DB)
setup_design
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
puts "Estimated parasitics from the global route"

# Write the wire capacitance that report_net gives for each net
set stream [open $::env(RC_NETCAP) w]
puts $stream "net,wire_cap_ff"
set count 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    set text [sta::redirect_string_begin; report_net -digits 4 $name; sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.e+-]+)(?:-([0-9.e+-]+))?} $text -> low high]} {
        continue
    }
    if {$high eq ""} {
        set high $low
    }
    puts $stream "$name,$high"
    incr count
}
close $stream
if {$count < 1000} {
    error "rc_netcap: only $count nets reported"
}
puts "Wrote the estimated wire capacitance of $count nets"
