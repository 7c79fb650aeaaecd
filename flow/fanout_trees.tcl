# Fan-out trees by location
#
# Wide fan-outs from one register, left to the repairs, become chains of large buffers across
# the die: the synchronous core reset (about 9,900 gate inputs) took up to 13 buffers in series,
# 1.5 ns at SS on the global route of run r52, and the dispatch read select (about 1,300
# inputs) 12 buffers on the routed run r53, the worst setup class there at -154.7 ps. For each
# driver in fanout_trees (flow/settings/place.tcl) this script takes out the buffers below the
# driver's output and below any inverter that it reaches through buffers, and drives the loads
# of each such net through a tree built by location: each level puts one buffer at the centre
# of the loads in each square bin of the core, from small bins at the loads to large ones near
# the root.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_buffer {inst} {
    return [string match "BUF*" [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [string match "INV*" [[$inst getMaster] getName]]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Collect the loads below a net through buffers: leaf input pins, and the inverters, whose
# output nets are roots of their own. The buffers and their nets go on the removal lists.
proc collect_loads {net} {
    global removed_buffers removed_nets
    set leaves {}
    set inverters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend removed_buffers $inst
            set out [[output_iterm $inst] getNet]
            lappend removed_nets $out
            lassign [collect_loads $out] more_leaves more_inverters
            lappend leaves {*}$more_leaves
            lappend inverters {*}$more_inverters
        } elseif {[is_inverter $inst]} {
            lappend inverters $inst
        } else {
            lappend leaves $iterm
        }
    }
    return [list $leaves $inverters]
}

# Location of a sink pin: its instance's centre
proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the tree for one root net over its leaves
proc build_tree {root leaves name levels} {
    global block dbu core tree_buffer_count
    set sinks $leaves
    set level 0
    foreach {bin_um master_name} $levels {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name for the fan-out tree $name"
        }
        set bin [expr {round($bin_um * $dbu)}]
        set bins {}
        foreach iterm $sinks {
            lassign [sink_location $iterm] x y
            dict lappend bins [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]] $iterm
        }
        set next {}
        set index 0
        dict for {key iterms} $bins {
            # Above the first level a bin with one sink needs no buffer of its own
            if {$level > 0 && [llength $iterms] == 1} {
                lappend next [lindex $iterms 0]
                continue
            }
            set x 0
            set y 0
            foreach iterm $iterms {
                lassign [sink_location $iterm] sx sy
                incr x $sx
                incr y $sy
            }
            set net [odb::dbNet_create $block ${name}_l${level}_$index]
            set buffer [odb::dbInst_create $block $master ${name}_l${level}_${index}_buffer]
            set width [[$buffer getMaster] getWidth]
            set height [[$buffer getMaster] getHeight]
            $buffer setLocation [expr {$x / [llength $iterms] - $width / 2}] [expr {$y / [llength $iterms] - $height / 2}]
            $buffer setPlacementStatus PLACED
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            [output_iterm $buffer] connect $net
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next $iterm
                }
            }
            incr index
            incr tree_buffer_count
        }
        set sinks $next
        incr level
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    return [llength $sinks]
}

foreach {prefix driver_name levels} $fanout_trees {
    set tree_buffer_count 0
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        error "no fan-out tree driver $driver_name"
    }
    set roots [list [[output_iterm $driver] getNet]]
    set index 0
    set leaf_count 0
    set removed_count 0
    while {[llength $roots] > 0} {
        set roots [lassign $roots root]
        set removed_buffers {}
        set removed_nets {}
        lassign [collect_loads $root] leaves inverters
        foreach inverter $inverters {
            lappend roots [[output_iterm $inverter] getNet]
        }
        # Inverters stay on the root net; the leaves move to the new tree
        foreach buffer $removed_buffers {
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $buffer
        }
        foreach net $removed_nets {
            odb::dbNet_destroy $net
        }
        incr removed_count [llength $removed_buffers]
        incr leaf_count [llength $leaves]
        if {[llength $leaves] > 0} {
            set top [build_tree $root $leaves ${prefix}_${index} $levels]
            puts "Fan-out tree root [$root getName]: [llength $leaves] loads, [llength $inverters] inverters, $top sinks on the root"
        }
        incr index
    }
    puts "Fan-out tree of $driver_name: $leaf_count loads, $removed_count buffers taken out, $tree_buffer_count buffers placed"
}
