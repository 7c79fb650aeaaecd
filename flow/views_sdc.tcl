# Stand-alone constraints of one mode

set mode $::env(VIEW_MODE)
set lib_corners {SS TT FF}
source flow/platform.tcl
read_db $build_dir/9_final.odb
setup_design
set views $build_dir/views
file mkdir $views
set top [[ord::get_db_block] getName]

# Read the final parasitics at every corner, so that the port delays refer to the register
# nearest the mean clock arrival at all three
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/9_final.spef
}
report_step "parasitics"

# Read the mode and write it out resolved. The port delays then name their reference register
# instead of calling the sign-off helper that found it.
set ::clock_tree_built 1
read_sdc constraints/vlu_$mode.sdc
report_step "constraints"
write_sdc -no_timestamp $views/${top}_$mode.sdc

# Carry the written reasons of the exceptions over as a header, since write_sdc drops comments
set header [list "# Bukoba-VLU $mode mode, stand-alone" "#" "# Exceptions of the block's constraints and their reasons:"]
foreach file [list constraints/vlu_$mode.sdc constraints/vlu_common.sdc] {
    set stream [open $file]
    set reason {}
    foreach line [split [read $stream] \n] {
        if {[string match "#*" $line]} {
            lappend reason $line
        } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing)\M} $line]} {
            if {![llength $reason]} {
                error "$file: no reason above '$line'"
            }
            lappend header "#" {*}$reason "#   $line"
            set reason {}
        } else {
            set reason {}
        }
    }
    close $stream
}
set stream [open $views/${top}_$mode.sdc]
set text "[join $header \n]\n\n[read $stream]"
close $stream
set stream [open $views/${top}_$mode.sdc w]
puts -nonewline $stream $text
close $stream

# Check that nothing outside the file is sourced or called
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} {
        continue
    }
    foreach word {source at_mean_arrival mean_clock_arrival} {
        if {[regexp "\\m$word\\M" $line]} {
            error "$views/${top}_$mode.sdc still calls $word: $line"
        }
    }
}
puts "Wrote $views/${top}_$mode.sdc, [llength [split $text \n]] lines"
