# Post-route threshold repair
#
# Repairs the detailed route on its own extraction by threshold swaps alone: setup by the
# resizer's Vt swaps, slew by the SLVT flavour of each net driver over its limit, and hold by a
# slower flavour of one buffer or inverter on each short path. The kit's LVT, SLVT and RVT cells
# have the same outline, pins and metal in their LEFs and differ only in the implant layers, so
# a swap changes no wire and needs no new route. The repair with buffers and resizing (make
# repair) gave +20.2 ps on run r60's extraction, but its route over the existing one did not
# converge in eight iterations (r63, runs/closure_pass.rst).
#
# Reads 8_route.odb and 8_route.spef, writes 8_vt.odb and reports/8_vt_swaps.txt, and fails if
# any change other than a swap between flavours of one cell was made.

source flow/settings/route.tcl
set lib_corners {SS TT FF}
source flow/platform.tcl
set_thread_count $repair_threads
read_db $build_dir/8_route.odb
setup_design
set reports $build_dir/reports
file mkdir $reports
# A swap by the database drops the parasitics of the cell's nets from the timer, which then
# reads them as bare pins; every round of swaps reads the extraction again
proc refresh_parasitics {} {
    foreach corner $::lib_corners {
        read_spef -corner $corner $::build_dir/8_route.spef
    }
}
# The SDC's port delays refer to the register nearest the mean clock arrival, which the sign-off
# helper picks when the SDC is read: read it with the parasitics in place, as sign-off does,
# and the parasitics again after it, since its set_load is timed wrongly until they are.
refresh_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
refresh_parasitics

set block [ord::get_db_block]
proc cell_base {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master match base vt]} {
        return ""
    }
    return $base
}
proc cell_vt {master} {
    regexp {_ASAP7_75t_(L|SL|R)$} $master match vt
    return $vt
}
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [cell_base $master] eq ""} {
            continue
        }
        incr cells
        if {[cell_vt $master] eq "SL"} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

proc report_state {label} {
    set_case_analysis 0 [get_ports scan_en]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set setup_misses [sta::endpoint_violation_count max]
    unset_case_analysis [get_ports scan_en]
    set holds {}
    foreach corner $::lib_corners {
        lappend holds $corner [format %.1f [sta::worst_slack -min -corner $corner]]
    }
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold worst by corner %s; %d hold endpoints; %d slew violations; SLVT %.2f%%" \
        $label $wns $tns $setup_misses $holds [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [expr {100.0 * [slvt_share]}]]
}

report_state "Before the repair"

# Swap a cell for another flavour by the database, whose callbacks update the timing
proc swap_cell {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
        error "could not swap $name to $master"
    }
}

set pathless 0
# Rounds of setup swaps; each reads the extraction again
set vt_setup_rounds 5
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_count [llength [$block getNets]]

# Nothing but swaps between flavours of one cell
proc check_swaps_only {} {
    global masters net_count block
    if {[llength [$block getNets]] != $net_count} {
        error "the repair changed the number of nets from $net_count to [llength [$block getNets]]"
    }
    set swapped {}
    set seen 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            error "the repair added $name ($master)"
        }
        incr seen
        set old [dict get $masters $name]
        if {$old eq $master} {
            continue
        }
        if {[cell_base $old] eq "" || [cell_base $old] ne [cell_base $master]} {
            error "the repair changed $name from $old to $master, which is not a threshold swap"
        }
        dict set swapped $name $old
    }
    if {$seen != [dict size $masters]} {
        error "the repair removed [expr {[dict size $masters] - $seen}] cells"
    }
    return $swapped
}

# Setup in the func mode, with the scan enable held low: every LVT cell on the data part of a
# path under the routed setup margin takes its SLVT flavour, and each round is judged on the
# extraction read again. The resizer's own Vt swap move (repair_timing -sequence vt_swap)
# crashed in the global router's database callback on the routed database (GRT addDirtyNet,
# first run of this stage on r70), so the swaps are made here by the database.
set swapped {}
for {set pass 1} {$pass <= $vt_setup_rounds} {incr pass} {
    set_case_analysis 0 [get_ports scan_en]
    set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $routed_setup_margin]
    set names {}
    foreach end $ends {
        set path [$end path]
        if {$path eq "NULL"} {
            incr pathless
            continue
        }
        set outputs {}
        foreach pin [$path pins] {
            if {[get_property $pin is_register_clock]} {
                set outputs {}
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        lappend names {*}$outputs
    }
    set faster {}
    foreach name [lsort -unique $names] {
        set pin [get_pins $name]
        set dbinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$dbinst eq "NULL" || $dbinst eq ""} {
            continue
        }
        set master [[$dbinst getMaster] getName]
        if {[cell_vt $master] ne "L" || [cell_base $master] eq ""} {
            continue
        }
        set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
            continue
        }
        dict set faster [$dbinst getName] "[cell_base $master]_ASAP7_75t_SL"
    }
    unset_case_analysis [get_ports scan_en]
    puts "Setup round $pass: [llength $ends] endpoints under the margin, [dict size $faster] cells to SLVT"
    if {[dict size $faster] == 0} {
        break
    }
    dict for {name master} $faster {
        swap_cell $name $master
    }
    refresh_parasitics
    set swapped [check_swaps_only]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "After setup round %d: WNS %.1f ps, %d endpoints, SLVT %.2f%%" $pass \
        [sta::worst_slack -max] [sta::endpoint_violation_count max] [expr {100.0 * [slvt_share]}]]
    unset_case_analysis [get_ports scan_en]
    if {[slvt_share] > $slvt_share_max} {
        error "the setup swaps took the SLVT share over its limit"
    }
}
report_step "setup repair"
report_state "After the setup repair"

# Slew: the driver of each net with a pin over its slew limit takes its SLVT flavour, whose
# stronger drive sharpens the whole net's edges. Clock nets are left alone, since a swap there
# moves the tree's arrivals.
proc slew_violator_pins {} {
    set file $::reports/8_vt_slew.rpt
    report_check_types -max_slew -violators > $file
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set pins {}
    set in_table 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew"} {
            continue
        }
        if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            set in_table 1
            continue
        }
        if {[regexp {^-+$} $line]} {
            continue
        }
        if {$in_table && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line match pin]} {
            lappend pins $pin
            continue
        }
        error "unparsed line of the slew report: '$line'"
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "the slew report lists [llength $pins] pins against a count of [sta::max_slew_violation_count]"
    }
    return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violator_pins] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
            continue
        }
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set dbinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set inst_name [$dbinst getName]
            set master [[$dbinst getMaster] getName]
            if {[cell_vt $master] eq "L" && [cell_base $master] ne ""} {
                dict set drivers $inst_name $master
            }
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    dict for {name master} $drivers {
        set fast "[cell_base $master]_ASAP7_75t_SL"
        swap_cell $name $fast
        incr slew_swaps
    }
    refresh_parasitics
    puts "Slew round $round: [dict size $drivers] drivers to SLVT"
}
set swapped [check_swaps_only]
puts "Cells swapped for slew: $slew_swaps"
report_state "After the slew swaps"

# A faster cell can take hold slack. Swap back every changed cell on a hold path, at any
# corner, with less than the routed hold margin, until no such path holds a changed cell.
set reverted 0
for {set round 1} {$round <= 10} {incr round} {
    set back {}
    foreach corner $lib_corners {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $routed_hold_margin]
        foreach end $ends {
            set path [$end path]
            if {$path eq "NULL"} {
                incr pathless
                continue
            }
            foreach pin [$path pins] {
                set inst [$pin instance]
                if {$inst eq "NULL"} {
                    continue
                }
                set dbinst [sta::sta_to_db_inst $inst]
                if {$dbinst eq "NULL" || $dbinst eq ""} {
                    continue
                }
                set name [$dbinst getName]
                if {![dict exists $swapped $name]} {
                    continue
                }
                set current [$dbinst getMaster]
                if {[dict get $swapped $name] ne [$current getName]} {
                    dict set back $name [dict get $swapped $name]
                }
            }
        }
    }
    if {[dict size $back] == 0} {
        break
    }
    dict for {name old} $back {
        swap_cell $name $old
        incr reverted
    }
    refresh_parasitics
    puts "Hold round $round: [dict size $back] cells swapped back"
}
if {$round > 10} {
    error "hold paths with changed cells remained after 10 rounds"
}
set swapped [check_swaps_only]
puts "Cells swapped, after $reverted swapped back for hold: [dict size $swapped]"
report_state "After the hold check of the swaps"

# Hold: on each hold path under the target at FF or TT, the buffer or inverter with the most
# setup slack takes a slower flavour (SLVT to LVT, LVT to RVT). The RVT buffers and inverters
# are the ones that every stage reads as the ports' driving cells.
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
    # Take the paths' output pins by name first: a timing query while path ends are held can
    # free them
    set paths {}
    foreach corner {FF TT} {
        set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $vt_hold_target]
        foreach end $ends {
            set path [$end path]
            if {$path eq "NULL"} {
                incr pathless
                continue
            }
            # The data part only: the pins after the launching register's clock pin
            set outputs {}
            foreach pin [$path pins] {
                if {[get_property $pin is_register_clock]} {
                    set outputs {}
                } elseif {[get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                }
            }
            lappend paths $outputs
        }
    }
    set picks {}
    foreach outputs $paths {
        set best ""
        set best_slack ""
        foreach name $outputs {
            set pin [get_pins $name]
            set dbinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$dbinst eq "NULL" || $dbinst eq ""} {
                continue
            }
            set master [[$dbinst getMaster] getName]
            set base [cell_base $master]
            if {![regexp {^(BUF|INV)x} $base] || [cell_vt $master] ni {L SL}} {
                continue
            }
            set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
                continue
            }
            set setup_slack [get_property $pin slack_max]
            if {![string is double -strict $setup_slack]} {
                continue
            }
            if {$setup_slack < $routed_setup_margin + $vt_hold_setup_reserve} {
                continue
            }
            if {$best eq "" || $setup_slack > $best_slack} {
                set best $dbinst
                set best_slack $setup_slack
            }
        }
        if {$best ne ""} {
            set master [[$best getMaster] getName]
            set slower [dict get {SL L L R} [cell_vt $master]]
            dict set picks [$best getName] [list $master "[cell_base $master]_ASAP7_75t_$slower"]
        }
    }
    if {[dict size $picks] == 0} {
        break
    }
    dict for {name change} $picks {
        lassign $change old new
        if {![dict exists $swapped $name]} {
            dict set swapped $name $old
        }
        swap_cell $name $new
        incr hold_swaps
    }
    refresh_parasitics
    puts "Hold round $round: [dict size $picks] buffers and inverters to a slower flavour"
}
puts "Swaps for hold: $hold_swaps"
puts "Hold path ends without a path, passed over: $pathless"
set swapped [check_swaps_only]
set to_slvt 0
dict for {name old} $swapped {
    if {[cell_vt [[[$block findInst $name] getMaster] getName]] eq "SL"} {
        incr to_slvt
    }
}
puts "Of them to SLVT: $to_slvt"
if {[slvt_share] > $slvt_share_max} {
    error [format "SLVT share %.2f%% over the limit of %.0f%%" [expr {100.0 * [slvt_share]}] \
        [expr {100.0 * $slvt_share_max}]]
}
report_state "After the repair"

set stream [open $reports/8_vt_swaps.txt w]
puts $stream "# instance old_cell new_cell, written by flow/vt_repair.tcl"
foreach name [lsort [dict keys $swapped]] {
    puts $stream "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $stream

write_db $build_dir/8_vt.odb
report_step "write"
