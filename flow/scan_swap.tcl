# Scan flop swap

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of its size and flavour, keeping its name and nets.
# Loop SI back from QN until the chains are stitched after global placement, so that no
# scan input floats and every SI pin is a timed endpoint.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt]]
    }
}
foreach flop $flops {
    lassign $flop inst scan_master
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}
puts "Swapped [llength $flops] flops for scan flops"

# Check that no flop is left without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp $scan_flop_pattern [$master getName]]
            && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
