# Stage reports

# Return the register, macro pin or port that a pin belongs to, with bit indices folded
proc path_group_name {pin} {
    global macro_name
    set name [get_full_name $pin]
    set instance [$pin instance]
    if {$instance ne "NULL" && [get_full_name $instance] ne ""
            && [get_property $instance ref_name] ne $macro_name} {
        set name [get_full_name $instance]
    }
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Write the failing setup endpoints grouped by start and end register, worst first
proc report_path_groups {file {count 20000}} {
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
        set start [path_group_name [[[$path_end path] start_path] pin]]
        set end [path_group_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        set key [list $start $end]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] worst endpoints
            dict set groups $key [list [expr {min($worst, $slack)}] [incr endpoints]]
        } else {
            dict set groups $key [list $slack 1]
        }
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [concat $value $key]
    }
    set stream [open $file w]
    puts $stream [format "%10s %9s  %-50s %s" "slack_ps" endpoints startpoint endpoint]
    foreach row [lsort -real -index 0 $rows] {
        puts $stream [format "%10.1f %9d  %-50s %s" {*}$row]
    }
    close $stream
    puts "Wrote [llength $rows] groups of failing setup endpoints to $file"
}

# Print the cell count and the share of each threshold flavour
proc report_vt_mix {} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr counts $flavour
        incr total
    }
    dict for {flavour count} $counts {
        puts [format "Flavour %-2s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    puts "Standard cells, taps excluded: $total"
}
