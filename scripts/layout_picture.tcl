# Layout dump for the pictures

set database $::env(PICTURE_DB)
set output $::env(PICTURE_DUMP)
if {![file readable $database]} {
    puts stderr "layout_picture: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $output w]

proc microns {box} {
    global dbu
    return "[expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# Write the die and core outlines
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Write every placed instance by kind, leaving out fillers and decaps
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind logic
    }
    puts $out "$kind [$inst getName] [microns [$inst getBBox]]"
    incr count
}
puts "layout_picture: $count instances"

# Write the pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $out "pin [$bterm getName] [microns [$pin getBBox]]"
    }
}

# Write the small signal nets, which give unnamed cells their unit
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 32} {
        continue
    }
    set names {}
    foreach iterm $iterms {
        lappend names [[$iterm getInst] getName]
    }
    puts $out "net [$net getName] [join [lsort -unique $names] " "]"
    incr count
}
puts "layout_picture: $count nets"
close $out
puts "Wrote $output"
