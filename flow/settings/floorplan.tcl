# Floorplan settings

# Outline
set core_utilization 0.52
set core_aspect 1.6
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# Macros, with the merge row centre as a fraction of the core height and the pair centres
# as fractions of its width
set macro_halo 2.0
set merge_row_centre [expr {47.0 / 116.0}]
set merge_pair_centres {0.125 0.375 0.625 0.875}
set replay_pair_centres {0.25 0.75}

# Pins
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_length 0.4

# Taps and scan flops
set tap_cell TAPCELL_ASAP7_75t_$main_vt
set tap_distance 25
set scan_flop_pattern {^SDFHx[1-4]_ASAP7_75t_}
