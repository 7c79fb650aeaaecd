# Common settings

# Design and run
set design vlu
set build_dir build/vlu
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_name fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib
set timing_corner SS

# Wire parasitics of the flow's estimates, fitted to the extraction of a routed database
set layer_rc_file flow/settings/layer_rc.csv
if {[info exists ::env(LAYER_RC_FILE)]} {
    set layer_rc_file $::env(LAYER_RC_FILE)
}

# Threshold flavours: LVT is the main one, SLVT is held to 28% of the cells
set main_vt L
set fast_vt SL
set slvt_share_max 0.28

# Bar the cells that ASAP7 bars, the flops without a scan twin, and every RVT cell.
# BUFx4_ASAP7_75t_R is read only as the port driver of the constraints.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* *_ASAP7_75t_R}

# Tie cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
