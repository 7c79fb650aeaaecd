# Pin placement

set tech [ord::get_db_tech]

# Let pins snap to the nearest track without a message each
suppress_message PPL 70

# Return the bits of a bus from lsb to msb
proc bits {bus lsb msb} {
    set names {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Return the x extent of a macro, widened by a margin
proc macro_span {name {margin 0}} {
    global macros dbu
    set box [[dict get $macros $name] getBBox]
    return [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box xMax]) / $dbu + $margin}]]
}

# Spread pins evenly between two points of an edge, taking the layers in turn
proc spread_pins {names edge layers from to} {
    global tech dbu die_x1 die_y1 pin_length
    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        switch $edge {
            north {
                set location [list $along $die_y1]
                set size [list $width $pin_length]
            }
            south {
                set location [list $along 0]
                set size [list $width $pin_length]
            }
            west {
                set location [list 0 $along]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "Placed %4d pins on the %s edge from %.2f to %.2f um on %s" [llength $names] $edge $from $to $layers]
}

# North: response data in bit order on both sides of the replay pairs, and the request,
# response and fill control in the middle, between the pairs
lassign [macro_span "u_replay.g_bank\[0\].u_sram_lo.u_macro" $macro_halo] replay0_west
lassign [macro_span "u_replay.g_bank\[0\].u_sram_hi.u_macro" $macro_halo] - replay0_east
lassign [macro_span "u_replay.g_bank\[1\].u_sram_lo.u_macro" $macro_halo] replay1_west
lassign [macro_span "u_replay.g_bank\[1\].u_sram_hi.u_macro" $macro_halo] - replay1_east
spread_pins [bits l1_rsp_data 0 255] north $pin_layers_vertical $core_x0 $replay0_west
spread_pins [bits l1_rsp_data 256 511] north $pin_layers_vertical $replay1_east $core_x1
set l1_control [concat {l1_req_valid l1_req_ready} [bits l1_req_line 0 41] \
    {l1_rsp_valid l1_rsp_hit} [bits l1_rsp_mshr 0 3] l1_fill_valid [bits l1_fill_mshr 0 3]]
spread_pins $l1_control north $pin_layers_vertical $replay0_east $replay1_west

# South: each merge bank's lane of write data and byte enables right under it on M5
for {set bank 0} {$bank < 8} {incr bank} {
    set names {}
    for {set byte 0} {$byte < 8} {incr byte} {
        set first [expr {64 * $bank + 8 * $byte}]
        lappend names {*}[bits vrf_wr_data $first [expr {$first + 7}]] "vrf_wr_be\[[expr {8 * $bank + $byte}]\]"
    }
    spread_pins $names south [lindex $pin_layers_vertical 0] {*}[macro_span "u_merge.g_bank\[$bank\].u_sram.u_macro"]
}

# South: dispatch data spread along the edge on M7, base and stride towards the middle,
# and the dispatch and write control in the middle, between merge pairs 1 and 2
lassign [macro_span "u_merge.g_bank\[3\].u_sram.u_macro" $macro_halo] - centre_west
lassign [macro_span "u_merge.g_bank\[4\].u_sram.u_macro" $macro_halo] centre_east
spread_pins [concat [bits dsp_index 0 255] [bits dsp_base 0 47]] south [lindex $pin_layers_vertical 1] $core_x0 $centre_west
spread_pins [concat [bits dsp_stride 0 47] [bits dsp_index 256 511]] south [lindex $pin_layers_vertical 1] $centre_east $core_x1
set south_control [concat {dsp_valid dsp_ready dsp_ew64 dsp_gather} [bits dsp_mask 0 15] [bits dsp_vd 0 4] \
    {vrf_wr_valid vrf_wr_ready} [bits vrf_wr_vd 0 4]]
spread_pins $south_control south $pin_layers_vertical $centre_west $centre_east

# West: APB in the south-west, clock, reset and scan enable at mid-height, scan data along the edge
set apb [concat {pclk preset_n apb_psel apb_penable apb_pwrite} [bits apb_paddr 0 11] [bits apb_pwdata 0 31] \
    [bits apb_prdata 0 31] {apb_pready apb_pslverr}]
spread_pins $apb west [lindex $pin_layers_horizontal 0] $core_y0 [expr {$core_y0 + 0.4 * $core_height}]
set middle [expr {$core_y0 + 0.5 * $core_height}]
spread_pins {rst_n clk scan_en} west [lindex $pin_layers_horizontal 0] [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set scan {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan west [lindex $pin_layers_horizontal 1] $core_y0 $core_y1

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] is not placed"
    }
}
