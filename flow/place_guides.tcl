# Placement guides: each guide's instance patterns (a list) go into one region and group

# Keep the probe unit's request queue beside the L1 request pins. Left to the placer, its 213
# record flops spread over the whole die in run r26, and the queue advance from l1_req_ready
# crossed the die twice. The placer keeps other cells out of a region, so each box is small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name patterns box} $placement_guides {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "placement guide $name matches no instance"
    }
    puts "Placement guide $name: $members cells in $box"
}
