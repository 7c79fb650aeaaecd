# Scan netlist for simulation

read_db $::env(SCAN_DB)

# Leave out the cells that have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST)"
