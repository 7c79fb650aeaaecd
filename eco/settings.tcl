# Kit-update ECO settings

# Folders: the frozen design's build and the updated kit
set frozen_dir build/vlu
if {[info exists ::env(FROZEN_DIR)]} {
    set frozen_dir $::env(FROZEN_DIR)
}
set kit_update_dir build/kit_update
if {[info exists ::env(KIT_UPDATE_DIR)]} {
    set kit_update_dir $::env(KIT_UPDATE_DIR)
}
foreach file {banned_cells.tcl layer_rc.csv rcx_patterns.rules} {
    if {![file isfile $kit_update_dir/$file]} {
        error "no $kit_update_dir/$file: run make kit-update first"
    }
}
source $kit_update_dir/banned_cells.tcl

# Estimate new wires with the updated layer RC
if {![info exists ::env(LAYER_RC_FILE)]} {
    set ::env(LAYER_RC_FILE) $kit_update_dir/layer_rc.csv
}
set eco_rules $kit_update_dir/rcx_patterns.rules

# Repair, at the corners of sign-off's setup and hold
set eco_corners {SS TT FF}
set eco_setup_margin 20.0
set eco_hold_margin 12.0
set eco_repair_tns_percent 100
set eco_repair_max_passes 100

# Route
# Reach (um) around a touched cell within which its neighbours' nets are counted, and cleared
# before the route only when asked (see the repair stage)
set eco_neighbour_reach 1.0
set eco_clear_neighbours 0
