# Banned cell swap

source flow/settings/route.tcl
source eco/settings.tcl
set lib_corners SS
source flow/platform.tcl
read_db $frozen_dir/9_final.odb
setup_design
set block [ord::get_db_block]
set banned [lsort -unique $kit_banned_cells]

# Return the truth table of a Liberty function over the given inputs, first input lowest
proc truth_table {function inputs} {
    set expression [string map {* " && " + " || " ^ " ^ "} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$value(\1)} expression
    set table {}
    for {set index 0} {$index < (1 << [llength $inputs])} {incr index} {
        set bit 0
        foreach input $inputs {
            set value($input) [expr {($index >> $bit) & 1}]
            incr bit
        }
        lappend table [expr $expression ? 1 : 0]
    }
    return $table
}

# Return the output, inputs and truth table of a single-output combinational cell, or nothing
proc cell_function {name} {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
        return {}
    }
    set inputs {}
    set outputs {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        switch [get_property $port direction] {
            input {lappend inputs [$port bus_name]}
            output {lappend outputs [list [$port bus_name] [$port function]]}
            power - ground {}
            default {$iterator finish; return {}}
        }
    }
    $iterator finish
    if {[llength $outputs] != 1 || [lindex $outputs 0 1] eq "" || [llength $inputs] == 0} {
        return {}
    }
    lassign [lindex $outputs 0] output function
    if {[catch {truth_table $function $inputs} table]} {
        return {}
    }
    return [list $output $inputs $table]
}

# Return every ordering of a list
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# Return the candidate's input for each input of the target under which the candidate's table
# equals the given one, or nothing
proc match_inputs {table inputs candidate_inputs candidate_table} {
    set count [llength $inputs]
    set positions {}
    for {set position 0} {$position < $count} {incr position} {
        lappend positions $position
    }
    foreach order [permutations $positions] {
        set same 1
        for {set index 0} {$index < (1 << $count)} {incr index} {
            set mapped 0
            for {set bit 0} {$bit < $count} {incr bit} {
                if {($index >> $bit) & 1} {
                    set mapped [expr {$mapped | (1 << [lindex $order $bit])}]
                }
            }
            if {[lindex $candidate_table $mapped] != [lindex $table $index]} {
                set same 0
                break
            }
        }
        if {$same} {
            set pins {}
            foreach input $inputs position $order {
                dict set pins $input [lindex $candidate_inputs $position]
            }
            return $pins
        }
    }
    return {}
}

# Return whether the flow may use a cell after the update
proc allowed {name} {
    global dont_use banned
    if {[lsearch -exact -sorted $banned $name] >= 0} {
        return 0
    }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Collect the allowed logic cells of each flavour with their functions and widths
set candidates {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] ne "CORE" || ![allowed $name]
                || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
            continue
        }
        set function [cell_function $name]
        if {$function ne ""} {
            dict lappend candidates $flavour [list $name [$master getWidth] {*}$function]
        }
    }
}

# Count the banned instances by cell
set swapped_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact -sorted $banned $name] >= 0} {
        dict lappend swapped_cells $name $inst
    }
}
set total 0
dict for {name insts} $swapped_cells {
    puts [format "Banned %-28s %6d instances" $name [llength $insts]]
    incr total [llength $insts]
}
puts "Banned instances in the frozen design: $total"

# Find each banned cell's replacement from the Liberty functions: an allowed cell of the same
# flavour with the same function, else the smallest one with its complement and an inverter
set replacements {}
dict for {name insts} $swapped_cells {
    set function [cell_function $name]
    if {$function eq ""} {
        error "no Liberty function for banned cell $name"
    }
    lassign $function output inputs table
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    set complement [lmap bit $table {expr {!$bit}}]
    set best {}
    foreach candidate [dict get $candidates $flavour] {
        lassign $candidate candidate_name width candidate_output candidate_inputs candidate_table
        if {[llength $candidate_inputs] != [llength $inputs]} {
            continue
        }
        foreach {invert target} [list 0 $table 1 $complement] {
            set pins [match_inputs $target $inputs $candidate_inputs $candidate_table]
            if {$pins eq ""} {
                continue
            }
            set cost [list $invert $width]
            if {$best eq "" || [lindex $best 0] > $cost} {
                set best [list $cost $candidate_name $candidate_output $pins $invert]
            }
            break
        }
    }
    if {$best eq ""} {
        error "banned cell $name has no allowed replacement of the same function"
    }

    # Find the smallest allowed inverter of the flavour
    set inverter {}
    foreach candidate [dict get $candidates $flavour] {
        lassign $candidate candidate_name width candidate_output candidate_inputs candidate_table
        if {$candidate_table eq {1 0} && ($inverter eq "" || [lindex $inverter 1] > $width)} {
            set inverter [list $candidate_name $width $candidate_output [lindex $candidate_inputs 0]]
        }
    }
    if {[lindex $best 4] && $inverter eq ""} {
        error "no allowed inverter of flavour $flavour"
    }
    lassign $best cost replacement replacement_output pins invert
    dict set replacements $name [list $replacement $replacement_output $pins $invert $inverter $output]
    puts "Replace $name by $replacement[expr {$invert ? " and [lindex $inverter 0]" : ""}], pins $pins"
}

# Keep each unchanged cell's master and place, to find the cells that the swap touches
remove_fillers
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Swap each banned instance in place. The replacement keeps the instance's name where its pins
# have the same names, and an inverter beside it drives the original output net. Each such
# output is listed, so that the frozen parasitics can be carried over to the inverter.
set inverters 0
set outputs [open $build_dir/1_swap_outputs.txt w]
dict for {name insts} $swapped_cells {
    lassign [dict get $replacements $name] replacement replacement_output pins invert inverter output
    set master [[ord::get_db] findMaster $replacement]
    set old_pins [lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    foreach inst $insts {
        set inst_name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {$old_pins eq $new_pins} {
            if {![$inst swapMaster $master]} {
                error "cannot swap $inst_name to $replacement"
            }
        } else {
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $iterm disconnect
            }
        }
        dict for {pin net} $nets {
            if {$pin eq $output} {
                continue
            }
            [$inst findITerm [dict get $pins $pin]] connect $net
        }
        if {![dict exists $nets $output]} {
            continue
        }
        set output_net [dict get $nets $output]
        if {!$invert} {
            [$inst findITerm $replacement_output] connect $output_net
            continue
        }

        # Add the inverter right of the replacement, where legalization starts from
        lassign $inverter inverter_name width inverter_output inverter_input
        set positive [odb::dbNet_create $block ${inst_name}_positive]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_name] ${inst_name}_invert]
        $buffer setOrient $orient
        $buffer setLocation [expr {$x + [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        [$inst findITerm $replacement_output] connect $positive
        [$buffer findITerm $inverter_input] connect $positive
        [$buffer findITerm $inverter_output] connect $output_net
        puts $outputs "$inst_name $output ${inst_name}_invert $inverter_output $inverter_name"
        incr inverters
    }
}
close $outputs
global_connect
puts "Inverters added: $inverters"
report_step "swap"

# Legalize only the new and swapped cells: the others are locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"
check_placement -verbose
report_step "legalization"

# Clear the wires of every net on a new, swapped or moved cell, and list those cells. The
# repair stage finds these nets by their missing wires and routes them again.
set touched 0
set cleared 0
set cells [open $build_dir/1_swap_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    puts $cells $name
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
close $cells
puts "Cells new, swapped or moved: $touched; nets cleared: $cleared"

# Count what is left banned
set left 0
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $banned [[$inst getMaster] getName]] >= 0} {
        incr left
    }
}
if {$left} {
    error "$left banned instances left after the swap"
}
write_db $build_dir/1_swap.odb
report_step "write"
