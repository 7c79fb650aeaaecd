# Dump the placed layout for the picture

set database $::env(PICTURE_DB)
set output $::env(PICTURE_DUMP)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $output w]

# Write the die and core outlines
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Write every placed instance by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "*TAPCELL*" [$master getName]]} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind logic
    }
    puts $out "$kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# Write the pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$bterm getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
}
close $out
puts "Wrote $output"
