# Hand-off views: abstract, netlist and parasitics

source flow/settings/pdn.tcl
set lib_corners {TT}
source flow/platform.tcl
read_db $build_dir/9_final.odb
setup_design
set views $build_dir/views
file mkdir $views
set block [ord::get_db_block]
set top [$block getName]
if {$top ne $design} {
    error "the final database holds $top, not $design"
}

# Check the supply pins before the abstract, because a block without them can't join the chip grid
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "no supply pin $net"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $grid_pin_layer} {
        error "supply pin $net is on $layers, not $grid_pin_layer"
    }
    puts "Supply pin $net on $layers"
}

# Write the abstract with one obstruction a layer over the routed area
write_abstract_lef -bloat_occupied_layers $views/$top.lef
report_step "abstract"

# Write the netlist without physical cells
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/$top.v
report_step "netlist"

# Copy the final extraction once for each corner. ASAP7 has one set of extraction rules, so the
# three files are the same parasitics, and a build with other rules brings its own extraction.
# The copy goes by content, since the build folder may hold a link.
foreach corner {SS TT FF} {
    set source [open $build_dir/9_final.spef rb]
    set sink [open $views/${top}_$corner.spef wb]
    fcopy $source $sink
    close $source
    close $sink
}
report_step "parasitics"
