# Floorplan

source flow/platform.tcl
source flow/settings/floorplan.tcl
read_verilog $build_dir/1_synth.v
link_design $design
setup_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area of cells and macros against the frozen core
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "Synthesized area %.1f um2, core %.3f by %.3f um, %.1f%% utilization" $synth_area $core_width $core_height \
    [expr {100.0 * $synth_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synth_area_um2 $synth_area

# Find the macros by master, then by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
if {[dict size $macros] != 12} {
    error "expected 12 $macro_name macros, found [dict size $macros]"
}
set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Place a macro with its lower-left corner on the M4 track pitch, so that its pins sit on tracks
proc put_macro {name x y orientation} {
    global macros
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    set x [expr {0.001 * round($x / 0.001)}]
    place_macro -macro_name [[dict get $macros $name] getName] -location [list $x $y] \
        -orientation $orientation -exact
    puts [format "Placed %-36s at %8.3f %8.3f %s" $name $x $y $orientation]
}

# Place the merge banks one row below the middle, in back-to-back pairs.
# Even banks face west and odd banks east, towards their crossbar slices.
set merge_y [expr {$core_y0 + $merge_row_centre * $core_height - $macro_height / 2}]
set merge_y [expr {$core_y0 + $row_height * round(($merge_y - $core_y0) / $row_height)}]
foreach centre $merge_pair_centres pair {0 1 2 3} {
    set x [expr {$core_x0 + $site_width * round($centre * $core_width / $site_width)}]
    put_macro "u_merge.g_bank\[[expr {2 * $pair}]\].u_sram.u_macro" [expr {$x - $macro_width}] $merge_y R0
    put_macro "u_merge.g_bank\[[expr {2 * $pair + 1}]\].u_sram.u_macro" $x $merge_y MY
}

# Place the replay banks flush with the north core edge, back to back, pins outward
set replay_y [expr {$core_y1 - $macro_height}]
foreach centre $replay_pair_centres bank {0 1} {
    set x [expr {$core_x0 + $site_width * round($centre * $core_width / $site_width)}]
    put_macro "u_replay.g_bank\[$bank\].u_sram_lo.u_macro" [expr {$x - $macro_width}] $replay_y R0
    put_macro "u_replay.g_bank\[$bank\].u_sram_hi.u_macro" $x $replay_y MY
}

# Fix the macros and check that they are legal
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set placed {}
dict for {name inst} $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid} {
            error "$name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Cut rows under the replay macros' pin edges, then around the macros, and insert taps and
# end caps
source flow/row_cuts.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl
source flow/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
