# Macro place check

proc fail {message} {
    puts $message
    puts "MACRO CHECK FAIL"
    exit 1
}

# Return each macro's cell, place and orientation in a database
proc macro_places {path} {
    if {![file isfile $path]} {
        fail "No database $path"
    }
    puts "Reading $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        fail "Cannot read $path: $message"
    }
    set places {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set places [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    odb::dbDatabase_destroy $db
    return $places
}

foreach variable {FROZEN_DB ECO_DB} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set frozen [macro_places $::env(FROZEN_DB)]
set eco [macro_places $::env(ECO_DB)]
if {[dict size $frozen] == 0} {
    fail "The frozen database holds no macro"
}

# Compare every macro of both databases
set differences 0
foreach name [lsort -unique [concat [dict keys $frozen] [dict keys $eco]]] {
    if {![dict exists $eco $name]} {
        puts "Missing from the ECO: $name"
        incr differences
    } elseif {![dict exists $frozen $name]} {
        puts "Not in the frozen design: $name [dict get $eco $name]"
        incr differences
    } elseif {[dict get $frozen $name] ne [dict get $eco $name]} {
        puts "Differs: $name frozen [dict get $frozen $name], ECO [dict get $eco $name]"
        incr differences
    }
}
puts "Macros compared: [dict size $frozen], differing: $differences"
if {$differences} {
    puts "MACRO CHECK FAIL"
    exit 1
}
puts "MACRO CHECK PASS"
