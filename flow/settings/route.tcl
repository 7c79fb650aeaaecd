# Routing settings

set sdc_file constraints/vlu_func.sdc
set lib_corners {SS FF}

# Signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the grid
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5

# Global routing: the platform's capacity adjustment, and extra rounds to clear the few
# overflows that the first pass leaves below the replay macros
set layer_adjustment 0.25
set congestion_iterations 100

# Repair at global route
set repair_tns_percent 100
set repair_max_passes 100
set hold_margin 5.0

# Detailed routing
set droute_end_iteration 64

# Filler, smallest last
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
