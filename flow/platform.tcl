# ASAP7 views for OpenROAD

source flow/settings/common.tcl
set_thread_count $threads

# Print the time since the stage started
set stage_start [clock seconds]
proc report_step {step} {
    puts [format "Finished %s at %d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# Return the Liberty files of one corner and flavour
proc cell_libraries {corner vt} {
    global lib_dir
    set flavour [dict get {L LVT SL SLVT R RVT} $vt]
    set files {}
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    }
    return [lsort $files]
}

# Read the technology, cells and macro
suppress_message ODB 394
read_lef $tech_lef
foreach vt [list $main_vt $fast_vt R] {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $macro_lef

# Read the cells first, so that the session's units are the cells' ps and fF. A stage that
# sets lib_corners before this file times those corners together.
suppress_message STA 1212
if {![info exists lib_corners]} {
    set lib_corners [list $timing_corner]
}
set corner_flag {}
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
}
foreach corner $lib_corners {
    if {[llength $lib_corners] > 1} {
        set corner_flag [list -corner $corner]
    }
    foreach vt [list $main_vt $fast_vt] {
        foreach file [cell_libraries $corner $vt] {
            read_liberty {*}$corner_flag $file
        }
    }
    read_liberty {*}$corner_flag [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]

    # The macro has one typical view, which every corner reads under a wider derate
    read_liberty {*}$corner_flag $macro_lib
}


# Bar cells and set wire parasitics once a design is loaded. The platform's table gives the
# via resistances; the layers and the wire estimates come from the project's calibrated table,
# which M8 and M9 join with the extraction rules' resistance.
proc setup_design {} {
    global dont_use platform_dir layer_rc_file
    set_dont_use $dont_use
    source $platform_dir/setRC.tcl
    set stream [open $layer_rc_file]
    while {[gets $stream header] >= 0 && [string match "#*" $header]} {}
    if {$header ne "layer,resistance,capacitance"} {
        error "$layer_rc_file: unexpected header '$header'"
    }
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer resistance capacitance
        switch $layer {
            signal - clock {
                set_wire_rc -$layer -resistance $resistance -capacitance $capacitance
            }
            default {
                if {$capacitance > 0} {
                    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
                } else {
                    set_layer_rc -layer $layer -resistance $resistance
                }
            }
        }
    }
    close $stream
}
