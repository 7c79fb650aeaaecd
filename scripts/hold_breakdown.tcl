# Hold buffer breakdown

if {![info exists ::env(HOLD_DB)] || ![info exists ::env(HOLD_OUT)]} {
    error "set HOLD_DB to a database and HOLD_OUT to a folder for the tables"
}
set database $::env(HOLD_DB)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Read $database"

# Find the resizer's hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend hold_buffers $inst
        set is_hold([$inst getName]) 1
    }
}
if {[llength $hold_buffers] == 0} {
    error "no hold buffer (hold<N>) in $database"
}
puts "Found [llength $hold_buffers] hold buffers"

# Read the buffer names of an earlier stage, whose buffers are counted apart
set earlier {}
if {[info exists ::env(HOLD_BASE)]} {
    set file [open $::env(HOLD_BASE)]
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        if {$line eq "" || [lindex $fields 0] eq "buffer"} {
            continue
        }
        if {[llength $fields] != 9} {
            error "cannot parse this line of $::env(HOLD_BASE): $line"
        }
        dict set earlier [lindex $fields 0] 1
    }
    close $file
    if {[dict size $earlier] == 0} {
        error "no buffer listed in $::env(HOLD_BASE)"
    }
    puts "Read [dict size $earlier] buffers of the earlier stage from $::env(HOLD_BASE)"
}

# Return the class of a timing endpoint pin, or "through" for a combinational cell input
proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$cell eq "fakeregfile_64x64"} {
        if {$pin in {rclk wclk}} {
            error "hold buffer reaches the clock pin [[$iterm getInst] getName]/$pin"
        }
        return macro
    }
    if {[string match SDF* $cell]} {
        switch -- $pin {
            SI {return scan}
            SE {return scan_enable}
            D {return functional}
        }
        error "hold buffer reaches [[$iterm getInst] getName]/$pin ($cell)"
    }
    if {[regexp {^(DFF|DHL|DLL)} $cell]} {
        if {$pin eq "D"} {
            return functional
        }
        error "hold buffer reaches [[$iterm getInst] getName]/$pin ($cell)"
    }
    if {[string match ICG* $cell]} {
        if {$pin eq "ENA"} {
            return gate_enable
        }
        error "hold buffer reaches [[$iterm getInst] getName]/$pin ($cell)"
    }
    return through
}

# Return the endpoints behind a net as a dict of pin name to class, through combinational cells
proc net_endpoints {net} {
    global endpoint_cache
    set key [$net getId]
    if {[info exists endpoint_cache($key)]} {
        return $endpoint_cache($key)
    }
    set endpoints {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [$bterm getName] output_port
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set class [pin_class $iterm]
        if {$class ne "through"} {
            dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" $class
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set endpoints [dict merge $endpoints [net_endpoints [$output getNet]]]
            }
        }
    }
    set endpoint_cache($key) $endpoints
    return $endpoints
}

# Return the driver instance of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the input port behind a net through buffers alone, or nothing
proc port_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Return whether an input port reaches a net through combinational cells. Clocks, resets
# and the scan ports are left out, since they reach data pins only through registers.
proc port_cone {net} {
    global port_cache
    set key [$net getId]
    if {[info exists port_cache($key)]} {
        return $port_cache($key)
    }
    set port_cache($key) 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|pclk|rst_n|preset_n|scan_en|scan_in\[)} [$bterm getName]]} {
            set port_cache($key) 1
            return 1
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|fakeregfile)} [[$driver getMaster] getName]]} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_cone [$iterm getNet]]} {
            set port_cache($key) 1
            return 1
        }
    }
    return 0
}

# Return whether an input port reaches any of the data pins among the endpoints
proc from_port {endpoints} {
    global block
    foreach pin [dict keys $endpoints] {
        regexp {^(.*)/([^/]+)$} $pin -> name mterm
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [port_cone [[$inst findITerm $mterm] getNet]]} {
            return 1
        }
    }
    return 0
}

# Class each buffer by its source and endpoints, and count the buffers stacked above it
set records {}
set unclassed 0
foreach buffer $hold_buffers {
    set name [$buffer getName]
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
        error "$name drives nothing"
    }
    set endpoints [net_endpoints $output]
    if {[dict size $endpoints] == 0} {
        error "$name reaches no timing endpoint"
    }

    set input [[$buffer findITerm A] getNet]
    set depth 1
    set upstream [net_driver $input]
    while {$upstream ne "NULL" && [info exists is_hold([$upstream getName])]} {
        incr depth
        set upstream [net_driver [[$upstream findITerm A] getNet]]
    }
    set head [expr {$depth == 1}]

    set classes [lsort -unique [dict values $endpoints]]
    set port [port_source $input]
    if {$port ne ""} {
        set class input_port
        regsub {\[[0-9]+\]$} $port {} detail
    } elseif {"macro" in $classes} {
        set class macro
        set first [lindex [lsort [dict keys [dict filter $endpoints value macro]]] 0]
        if {![regexp {^(.*)\.u_macro/([a-z]+)} $first -> macro pin]} {
            error "$name reaches a macro pin of an unknown name, $first"
        }
        set detail "$macro $pin"
    } elseif {"output_port" in $classes} {
        set class output_port
        regsub {\[[0-9]+\]$} [lindex [dict keys [dict filter $endpoints value output_port]] 0] {} detail
    } elseif {"scan_enable" in $classes} {
        set class scan
        set detail enable
    } elseif {"scan" in $classes} {
        set class scan
        set detail [expr {[llength $classes] > 1 ? "mixed" : "shift"}]
    } elseif {[llength [lsearch -all -inline -not -regexp $classes {^(functional|gate_enable)$}]] == 0 && [from_port $endpoints]} {
        set class input_port
        set detail "behind logic"
    } elseif {[llength [lsearch -all -inline -not -regexp $classes {^(functional|gate_enable)$}]] == 0} {
        set class functional
        set first [lindex [dict keys $endpoints] 0]
        set detail [expr {[string first . $first] < 0 ? "top level" : [lindex [split $first .] 0]}]
        if {"gate_enable" in $classes} {
            set detail "$detail (gate enable)"
        }
    } else {
        error "$name reaches endpoints of no known class: $classes"
    }
    set stage [expr {[dict exists $earlier $name] ? "earlier" : "this"}]
    lassign [$buffer getLocation] x y
    lappend records [list $name $class $detail $depth $head [dict size $endpoints] $stage \
        [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] $endpoints]
}

# Write one row a buffer
set file [open $out_dir/hold_buffers.tsv w]
puts $file [join {buffer class detail depth head endpoints stage x_um y_um} \t]
foreach record $records {
    puts $file [join [lrange $record 0 8] \t]
}
close $file

# Count buffers, endpoints and stacks by class
proc summary {records title} {
    set classes {scan macro input_port functional output_port}
    foreach class $classes {
        set buffers($class) 0
        set heads($class) 0
        set stacked($class) 0
        set deepest($class) 0
        set pins($class) {}
    }
    foreach record $records {
        lassign $record name class detail depth head count stage x y endpoints
        incr buffers($class)
        incr heads($class) $head
        incr stacked($class) [expr {!$head}]
        set deepest($class) [expr {max($deepest($class), $depth)}]
        dict for {pin pin_class} $endpoints {
            if {$class eq "input_port" || $pin_class eq $class || ($class eq "functional" && $pin_class eq "gate_enable")} {
                dict set pins($class) $pin 1
            }
        }
    }
    set lines [list $title [format "%-12s %8s %10s %8s %8s %8s" class buffers endpoints chains stacked deepest]]
    set total 0
    foreach class $classes {
        incr total $buffers($class)
        lappend lines [format "%-12s %8d %10d %8d %8d %8d" $class $buffers($class) [dict size $pins($class)] \
            $heads($class) $stacked($class) $deepest($class)]
    }
    lappend lines [format "%-12s %8d" total $total]
    return [join $lines \n]
}

# Count buffers by class and detail
proc details {records} {
    set counts {}
    foreach record $records {
        dict incr counts "[lindex $record 1] [lindex $record 2]"
    }
    set lines {}
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend lines [format "%8d  %s" $count $key]
    }
    return [join $lines \n]
}

set report [open $out_dir/hold_breakdown.rpt w]
set text [summary $records "Hold buffers of $database"]
append text "\n\nBuffers by class and detail\n" [details $records]
if {[dict size $earlier] > 0} {
    set added [lsearch -all -inline -index 6 $records this]
    append text "\n\n" [summary $added "Hold buffers added since the earlier stage"]
    append text "\n\nAdded buffers by class and detail\n" [details $added]
}
puts $report $text
close $report
puts $text
puts "Wrote $out_dir/hold_breakdown.rpt and $out_dir/hold_buffers.tsv"
