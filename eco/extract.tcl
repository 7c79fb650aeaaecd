# Extraction at the updated capacitance

source flow/settings/route.tcl
source eco/settings.tcl
set lib_corners $eco_corners
source flow/platform.tcl
set stage $::env(EXTRACT_STAGE)
set database $build_dir/$stage.odb
if {[info exists ::env(EXTRACT_FROM)]} {
    set database $::env(EXTRACT_FROM)
}
read_db $database
setup_design
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules
write_spef $build_dir/$stage.spef
report_step "extraction"

# Report timing at every corner on the same parasitics
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/$stage.spef
}
source flow/reports.tcl

# Report setup with the scan enable held low, hold with it free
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
