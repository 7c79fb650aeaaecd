# Floorplan and scan check

foreach stage {common floorplan pdn place} {
    source flow/settings/$stage.tcl
}
set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "Checking $database and the flow settings against the floorplan targets"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one result and count the failures
proc result {passed name detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Return a length in database units as microns
proc um {length} {
    global dbu
    return [expr {double($length) / $dbu}]
}

# Targets
set target_aspect 1.6
set target_utilization 0.52
set target_halo 2.0
set target_channel 14.0
set target_signal_layers {M2 M7}
set target_power_layers {M8 M9}
set target_pin_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
set target_sides {
    north {l1_*}
    south {dsp_* vrf_wr_*}
    west {clk rst_n pclk preset_n apb_* scan_*}
}

# Settings
result [expr {$core_aspect == $target_aspect}] settings.aspect "core aspect $core_aspect, target $target_aspect"
result [expr {$core_utilization == $target_utilization}] settings.utilization \
    "starting utilization $core_utilization, target $target_utilization"
result [expr {$macro_halo == $target_halo}] settings.halo "macro halo $macro_halo um, target $target_halo"
result [expr {$signal_layers eq $target_signal_layers && $clock_layers eq [list [lindex $clock_layers 0] M7]}] \
    settings.signal_layers "signals $signal_layers, clocks $clock_layers, target [join $target_signal_layers ..]"
result [expr {$power_only_layers eq $target_power_layers && $grid_pin_layer eq "M9"}] settings.power_layers \
    "power only on $power_only_layers with supply pins on $grid_pin_layer"
result [expr {$pin_layers_vertical eq [dict get $target_pin_layers north]
        && $pin_layers_horizontal eq [dict get $target_pin_layers west]}] settings.pin_layers \
    "north and south on $pin_layers_vertical, west on $pin_layers_horizontal"

# Outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= 0.05}] aspect [format "core %.2f by %.2f um, %.3f:1" $core_width $core_height $aspect]
set synth_property [odb::dbDoubleProperty_find $block synth_area_um2]
if {$synth_property eq "NULL"} {
    result 0 utilization "the database does not record the synthesized area"
} else {
    set synth_area [$synth_property getValue]
    set utilization [expr {$synth_area / ($core_width * $core_height)}]
    result [expr {abs($utilization - $target_utilization) <= 0.005}] utilization \
        [format "synthesized %.1f um2 over a core of %.1f um2 is %.1f%%" $synth_area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
}

# Macros by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
result [expr {[dict size $macros] == 12}] macros.count "[dict size $macros] macros"

# Orientation: even merge banks R0 and odd ones MY, each pair back to back
for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $macros "u_merge.g_bank\[[expr {2 * $pair}]\].u_sram.u_macro"]
    set east [dict get $macros "u_merge.g_bank\[[expr {2 * $pair + 1}]\].u_sram.u_macro"]
    set orientations [list [$west getOrient] [$east getOrient]]
    set touching [expr {[[$west getBBox] xMax] == [[$east getBBox] xMin] && [[$west getBBox] yMin] == [[$east getBBox] yMin]}]
    result [expr {$orientations eq {R0 MY} && $touching}] macros.merge_pair$pair \
        "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] $orientations, back to back: $touching"
}

# Orientation: replay pairs back to back with pins outward, flush with the north core edge
for {set bank 0} {$bank < 2} {incr bank} {
    set west [dict get $macros "u_replay.g_bank\[$bank\].u_sram_lo.u_macro"]
    set east [dict get $macros "u_replay.g_bank\[$bank\].u_sram_hi.u_macro"]
    set orientations [list [$west getOrient] [$east getOrient]]
    set touching [expr {[[$west getBBox] xMax] == [[$east getBBox] xMin]}]
    set gap [um [expr {[$core yMax] - max([[$west getBBox] yMax], [[$east getBBox] yMax])}]]
    result [expr {$orientations eq {R0 MY} && $touching && $gap >= 0 && $gap < $row_height}] macros.replay_pair$bank \
        [format "%s, back to back: %d, %.3f um below the north core edge" $orientations $touching $gap]
}

# Keep-outs: no standard cell inside a macro's halo
set halo [expr {round($target_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
                && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            lappend intruders "[$inst getName] in the halo of $name"
        }
    }
}
result [expr {[llength $intruders] == 0}] keepout.halo "[llength $intruders] cells inside a halo [lrange $intruders 0 4]"

# Keep-outs: every channel beside a macro is either closed or at least 14 um wide
set narrow {}
dict for {name macro} $macros {
    set box [$macro getBBox]
    foreach side {west east south north} {
        switch $side {
            west {set gap [expr {[$box xMin] - [$core xMin]}]}
            east {set gap [expr {[$core xMax] - [$box xMax]}]}
            south {set gap [expr {[$box yMin] - [$core yMin]}]}
            north {set gap [expr {[$core yMax] - [$box yMax]}]}
        }
        dict for {other_name other} $macros {
            set other_box [$other getBBox]
            set beside_x [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
            set beside_y [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
            if {$side eq "west" && $beside_x && [$other_box xMax] <= [$box xMin]} {
                set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
            } elseif {$side eq "east" && $beside_x && [$other_box xMin] >= [$box xMax]} {
                set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
            } elseif {$side eq "south" && $beside_y && [$other_box yMax] <= [$box yMin]} {
                set gap [expr {min($gap, [$box yMin] - [$other_box yMax])}]
            } elseif {$side eq "north" && $beside_y && [$other_box yMin] >= [$box yMax]} {
                set gap [expr {min($gap, [$other_box yMin] - [$box yMax])}]
            }
        }
        set gap [um $gap]
        if {$gap >= $row_height && $gap < $target_channel} {
            lappend narrow [format "%s %s %.2f um" $name $side $gap]
        }
    }
}
result [expr {[llength $narrow] == 0}] keepout.channels "[llength $narrow] channels under $target_channel um $narrow"

# Pins: every port on its edge and layer
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [string map {\\ {}} [$bterm getName]] $bterm
    }
}
set die [$block getDieArea]
set misplaced {}
dict for {name bterm} $ports {
    set side ""
    dict for {edge patterns} $target_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        lappend misplaced "$name (no side or [llength $pins] pins)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
    }
    if {!$on_edge || $layer ni [dict get $target_pin_layers $side]} {
        lappend misplaced "$name ($layer)"
    }
}
result [expr {[llength $misplaced] == 0}] pins.sides "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Pins: each merge bank's write lane right under the bank
set strays {}
for {set bank 0} {$bank < 8} {incr bank} {
    set box [[dict get $macros "u_merge.g_bank\[$bank\].u_sram.u_macro"] getBBox]
    for {set bit [expr {64 * $bank}]} {$bit < 64 * ($bank + 1)} {incr bit} {
        set pin [lindex [[dict get $ports "vrf_wr_data\[$bit\]"] getBPins] 0]
        set pin_box [lindex [$pin getBoxes] 0]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            lappend strays "vrf_wr_data\[$bit\]"
        }
    }
}
result [expr {[llength $strays] == 0}] pins.write_lanes "[llength $strays] write data pins outside their bank [lrange $strays 0 4]"

# Routing layers: nothing but supply wires on M8 and M9, and no signal pin above M7
set top_signal [[[ord::get_db_tech] findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        lappend high [$net getName]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set has_power_layers [expr {"M8" in [dict keys $supply_layers] && "M9" in [dict keys $supply_layers]}]
result [expr {[llength $high] == 0 && $has_power_layers}] routing.layers \
    "[llength $high] signal objects above [lindex $target_signal_layers 1], supply wires on [lsort [dict keys $supply_layers]]"

# Scan: every flop a scan flop, its enable driven from scan_en through buffers only
set plain {}
set detached {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    incr flops
    if {![string match SDFH* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
        continue
    }
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        lappend detached [$inst getName]
    }
}
result [expr {$flops > 0 && [llength $plain] == 0}] scan.flops "$flops flops, [llength $plain] without scan [lrange $plain 0 4]"
result [expr {[llength $detached] == 0}] scan.enable "[llength $detached] scan flops whose SE does not come from scan_en [lrange $detached 0 4]"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
