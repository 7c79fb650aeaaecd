# Read a hand-off SDC on the hand-off netlist

source flow/settings/common.tcl
set views $::env(VIEWS_DIR)
set top $::env(VIEW_TOP)
set mode $::env(VIEW_MODE)

# Read the slow corner's cells, the port driver's RVT buffer and the macro. The kit's Liberty
# puts timing groups on some output pins, which the flow also passes over in silence.
suppress_msg 1212
foreach flavour {LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $macro_lib

read_verilog $views/$top.v
link_design $top

# Read the mode alone, with no helper defined
if {[info commands at_mean_arrival] ne ""} {
    error "at_mean_arrival is defined in a fresh session"
}
read_sdc $views/${top}_$mode.sdc

# Time the netlist once, so that every named pin is looked up
report_checks -path_delay max -format end > /dev/null
set clocks [llength [all_clocks]]
if {$clocks != 2} {
    error "$mode defines $clocks clocks, expected clk and pclk"
}
puts "SDC READ $mode: $clocks clocks on [llength [get_cells *]] cells"
