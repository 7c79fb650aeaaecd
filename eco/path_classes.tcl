# Setup slack by path class

source flow/settings/route.tcl
source eco/settings.tcl
set lib_corners SS
source flow/platform.tcl
read_db $::env(CLASS_DB)
setup_design
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)
set_case_analysis 0 [get_ports scan_en]

# Classes of the wakeup loop, the age matrix and the extract network, by start and end
set classes {
    {wakeup_raddr  u_replay.g_bank*.g_half*.fill_copy_mshr*  pins  u_replay.g_bank*.u_sram_*.u_macro/raddr_in*}
    {wakeup_entry  u_replay.g_bank*.g_half*.fill_copy_mshr*  cells replay_entry*}
    {fill_ready    u_replay.fill_mshr*                       cells u_replay.g_bank*.ready*}
    {fill_flight   u_replay.fill_mshr*                       cells u_replay.g_bank*.in_flight*}
    {age_matrix    u_replay.g_bank*.ready*                   cells u_replay.g_bank*.g_select*.older_than*}
    {extract       u_probe.read_pointer*                     cells ext_lane_data*}
}
foreach class $classes {
    lassign $class name from kind to
    set ends [expr {$kind eq "pins" ? [get_pins $to] : [get_cells $to]}]
    set paths [find_timing_paths -path_delay max -from [get_cells $from] -to $ends -group_path_count 100000 \
        -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "path class $name matches no path"
    }
    set slacks [lmap path $paths {$path slack}]
    set worst [tcl::mathfunc::min {*}$slacks]
    set failing [llength [lmap slack $slacks {if {$slack >= 0} continue; set slack}]]
    puts [format "CLASS %-13s worst %7.1f ps, %4d endpoints, %4d failing" $name [expr {$worst * 1e12}] \
        [llength $paths] $failing]
}
