# Detailed routing

source flow/settings/route.tcl
source flow/settings/droute.tcl
source flow/platform.tcl
set_thread_count $route_threads
read_db $build_dir/7_groute.odb
setup_design
set reports $build_dir/reports
file mkdir $reports

# Fill the rows, decaps first, before routing, so that the router sees them
filler_placement $filler_cells
check_placement -verbose
global_connect
report_step "filler"

# Route on the global route's guides, for at most droute_end_iteration iterations
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report $reports/8_route_drc.rpt
detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $droute_end_iteration -verbose 1
report_step "detailed route"
if {![file exists $report]} {
    error "the detailed route wrote no violation report"
}
set stream [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
    puts "WARNING: the detailed route ends with $violations violations after $droute_end_iteration iterations ($report)"
} else {
    puts "The detailed route ends with no violations"
}

# Fail on open nets or antenna violations left over
check_antennas -report_file $reports/8_route_antennas.rpt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $build_dir/8_route.odb
report_step "write"
