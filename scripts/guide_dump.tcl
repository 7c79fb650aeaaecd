# Dump the global-route guides of a database as text, one net a line:
#   name|pin count|pin x y ...|layer x0 y0 x1 y1 ...
# in um, for scripts/drc_bins.py --guides. GUIDE_DB names the database, GUIDE_DUMP the output.

source flow/settings/common.tcl
set_thread_count 1
suppress_message ODB 394
read_lef $tech_lef
foreach vt [list $main_vt $fast_vt R] {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $macro_lef
read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(GUIDE_DUMP) w]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pins [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]
        }
    }
    set line "[$net getName]|[llength [$net getITerms]]|$pins|"
    foreach guide $guides {
        set box [$guide getBox]
        append line " [[$guide getLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    }
    puts $stream $line
    incr nets
}
close $stream
if {$nets == 0} {
    error "no net of $::env(GUIDE_DB) has guides"
}
puts "Wrote the guides of $nets nets"
