# Final views

source flow/settings/route.tcl
source flow/platform.tcl
set_thread_count $route_threads
set source_stage 8_repair
if {[info exists ::env(FINAL_FROM)]} {
    set source_stage $::env(FINAL_FROM)
}
read_db $build_dir/$source_stage.odb
setup_design
set reports $build_dir/reports
file mkdir $reports

# Connect every cell's supply pins
global_connect

# Write the database, the DEF for streaming and the netlist without physical cells
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/9_final.v
report_design_area
report_step "views"
