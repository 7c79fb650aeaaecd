# SLVT share of the standard cells

set database $::env(VT_DB)
set max_percent $::env(VT_MAX_PERCENT)
if {![file isfile $database] || ![string is double -strict $max_percent]} {
    puts "No database $database, or a limit that is not a number ($max_percent)"
    puts "VT CHECK FAIL"
    exit 1
}
puts "Reading $database"
read_db $database

# Count logic cells by flavour
# Fillers, decaps, taps and antenna diodes are left out, because they would dilute the share.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set total 0
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
    incr total
}

# Report and judge
dict for {flavour count} $counts {
    puts [format "%-4s %7d cells %6.2f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts "Logic cells $total, physical cells left out $physical"
if {[llength $unknown]} {
    puts "Cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
    puts "VT CHECK FAIL"
    exit 1
}
if {$total == 0} {
    puts "The database holds no standard cells"
    puts "VT CHECK FAIL"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_percent %.2f (limit %s)" $share $max_percent]
if {$share > $max_percent} {
    puts "VT CHECK FAIL"
    exit 1
}
puts "VT CHECK PASS"
