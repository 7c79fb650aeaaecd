# Macro damage for the macro check test

read_db $::env(DAMAGE_DB)
set macro {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no macro in $::env(DAMAGE_DB)"
}

# Move the first macro by one site, or turn it about the y axis
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
switch $::env(DAMAGE) {
    move {
        lassign [$macro getLocation] x y
        $macro setLocation [expr {$x + 54}] $y
    }
    turn {
        $macro setOrient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}
$macro setPlacementStatus $status
puts "Damaged [$macro getName]: [$macro getLocation] [$macro getOrient]"
write_db $::env(DAMAGE_OUT)
