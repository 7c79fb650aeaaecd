# Placement blockages where the replay macros' pins escape

# Each replay macro has its 208 signal pins on one side edge on M4, at a 0.096 um pitch, from
# the 64 rdata_out pins at its south end. Their wires leave the edge and turn south to the
# bank's logic. On r38 the detailed route could not finish under the south end of replay bank
# 0's low macro, where these wires met the pins of the age matrix's cells (runs/closure_pass.rst).
# A box without cells under each pin edge's south end leaves those tracks to the escaping
# wires and the long nets that cross there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $pin_escape_blockage pattern width depth gap
set blocked 0
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    if {$pins == 0} {
        error "[$inst getName] has no signal pin"
    }
    set mean [expr {$sum / $pins}]
    if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
        set edge [$box xMin]
        set side west
    } else {
        set edge [$box xMax]
        set side east
    }
    set x0 [expr {round($edge - $width / 2.0 * $dbu)}]
    set x1 [expr {round($edge + $width / 2.0 * $dbu)}]
    set y1 [expr {round([$box yMin] - $gap * $dbu)}]
    set y0 [expr {round([$box yMin] - $depth * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "Placement blockage under the %s pin edge of %s: %.3f %.3f %.3f %.3f um" $side [$inst getName] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    incr blocked
}
if {$blocked == 0} {
    error "no macro matches $pattern"
}
