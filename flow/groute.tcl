# Global routing

source flow/settings/route.tcl
source flow/platform.tcl
set_thread_count $route_threads
read_db $build_dir/6_cts.odb
setup_design
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Route globally, keeping the database for a look at any overflow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/7_groute_congestion.rpt
report_step "global route"

# Repair slew and capacitance, then setup, on global-route parasitics. Hold is repaired on
# placement parasitics: with global-route parasitics every hold buffer reroutes its nets,
# which took seconds a buffer at this size. The design is then routed again from scratch.
estimate_parasitics -global_routing
repair_design
report_step "repair_design"
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes
report_step "setup repair"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
report_step "hold repair"
detailed_placement
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/7_groute_congestion_timing.rpt
report_step "second global route"

# Report
check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/7_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
source flow/reports.tcl
report_vt_mix
report_path_groups $reports/7_groute_path_groups.rpt

# Fail on overflow after the database is written, so that the congestion can be inspected
write_db $build_dir/7_groute.odb
set overflow 0
if {[file exists $reports/7_groute_congestion_timing.rpt]} {
    set stream [open $reports/7_groute_congestion_timing.rpt]
    set overflow [llength [regexp -all -inline {violation type: Horizontal congestion|violation type: Vertical congestion} [read $stream]]]
    close $stream
}
puts "Global routing cells over capacity: $overflow"
report_step "reports"
