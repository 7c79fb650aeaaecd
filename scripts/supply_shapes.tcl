# Supply shapes of a database

# Read the database named by SUPPLY_DB and write every VDD and VSS wire, via and macro pin
# shape to SUPPLY_SHAPES, one a line in microns
set db_file $::env(SUPPLY_DB)
set out_file $::env(SUPPLY_SHAPES)
if {![file readable $db_file]} {
    puts "Error: cannot read $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $out_file w]

proc microns {values} {
    global dbu
    set result {}
    foreach value $values { lappend result [format %.4f [expr {$value / $dbu}]] }
    return $result
}

# Count the cuts of a via on its cut layer
proc cut_count {via} {
    set count 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr count }
    }
    return $count
}

# Write the special wires and vias
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set shapes 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set rect [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set lower [[$via getBottomLayer] getName]
                puts $out "$name via $lower [cut_count $via] $rect"
            } else {
                puts $out "$name wire [[$box getTechLayer] getName] $rect"
            }
            incr shapes
        }
    }
    puts "$name: $shapes special shapes"
}

# Write the supply pin shapes of the macros
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        puts "Error: [$inst getName] has orientation $orient, which this script does not place"
        exit 1
    }
    set bbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {$orient eq "R0"} {
                    set x0 [expr {[$bbox xMin] + [$box xMin]}]
                    set x1 [expr {[$bbox xMin] + [$box xMax]}]
                } else {
                    set x0 [expr {[$bbox xMax] - [$box xMax]}]
                    set x1 [expr {[$bbox xMax] - [$box xMin]}]
                }
                set y0 [expr {[$bbox yMin] + [$box yMin]}]
                set y1 [expr {[$bbox yMin] + [$box yMax]}]
                puts $out "[$net getName] pin [[$box getTechLayer] getName] [microns [list $x0 $y0 $x1 $y1]]"
                incr pins
            }
        }
    }
}
puts "macro supply pins: $pins shapes"
close $out
