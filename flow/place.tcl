# Placement

source flow/platform.tcl
source flow/settings/place.tcl
read_db $build_dir/3_pdn.odb
setup_design
set reports $build_dir/reports
file mkdir $reports

# Read the constraints, failing on any name that matches nothing
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "reading $sdc_file gave warnings"
}

# Fail on an unconstrained endpoint or an unclocked register
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
if {$messages ne ""} {
    puts $messages
    error "check_setup found gaps in the constraints"
}
puts "check_setup is clean"

# Route signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

source flow/place_guides.tcl

# Place globally, timing-driven, with the scan flops and clock gates in. Routability-driven
# placement is left off: at this size it reverts and reinflates for a quarter of an hour
# without bringing the estimated congestion under 1.37, and on r43 it lowered the global
# route's guide area in the bins of r38's detailed-route violations by 2 to 10% only.
global_placement -timing_driven -density $place_density \
    -timing_driven_net_reweight_overflow $timing_reweight_overflow
report_step "global placement"

# Build the scan enable tree by location, since repair_design takes minutes to chain buffers
# along all 14,000 loads
source flow/scan_enable.tcl
source flow/fanout_trees.tcl

# Free scan_en while the flow repairs, so that its tree is buffered and timed like any other
# net. Each sign-off mode holds it by case analysis again.
unset_case_analysis [get_ports scan_en]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
report_step "repair_design"

# Repair setup in functional mode at the slow corner, with OCV and uncertainty as sign-off
# reads them
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes
report_step "repair_timing"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_place.odb
report_step "detailed placement"

# Report timing at the slow corner as sign-off's functional mode reads it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
source flow/reports.tcl
report_vt_mix
report_path_groups $reports/4_place_path_groups.rpt
report_step "reports"
