# Extract a routed database and report its timing at both corners
#
# Reads $EXTRACT_STAGE.odb, writes $EXTRACT_STAGE.spef and the stage's routed timing reports.
# Extraction runs in a session of its own, after the database is written, because it drops
# the router's patches from the database in memory.

source flow/settings/route.tcl
source flow/platform.tcl
set_thread_count $route_threads
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
setup_design
set reports $build_dir/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
report_step "extraction"

# Every corner reads the same parasitics, so that the fast corner's hold sees them too
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
# The SDC's port delays refer to the register nearest the mean clock arrival, which the sign-off
# helper picks when the SDC is read: read it with the parasitics in place, as sign-off does,
# and the parasitics again after it, since its set_load is timed wrongly until they are.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
source flow/reports.tcl

# Setup as the func mode sees it, with the scan enable held low; hold with the enable free,
# which covers the shift paths too
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
puts "Setup endpoints missing: [sta::endpoint_violation_count max]"
report_path_groups $reports/${stage}_path_groups.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_worst_slack -min -digits 1
puts "Hold endpoints missing: [sta::endpoint_violation_count min]"
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"
report_design_area
report_step "reports"
