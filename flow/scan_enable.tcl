# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [[ord::get_db] findMaster $scan_enable_buffer]
set core [$block getCoreArea]
set bin [expr {round($scan_enable_bin * $dbu)}]

# Sort the scan enable loads into square bins of the core by location
set bins {}
set loads [$scan_enable getITerms]
foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]] $iterm
}

# Drive each bin from its own buffer at the centre of its loads
set index 0
dict for {key iterms} $bins {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set net [odb::dbNet_create $block scan_en_bin_$index]
    set buffer [odb::dbInst_create $block $leaf_master scan_en_buffer_$index]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    incr index
}
puts "Drove [llength $loads] scan enable loads through $index bin buffers"
