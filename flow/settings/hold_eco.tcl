# Hold ECO on the routed database (flow/hold_eco.tcl)

# Delay buffer of the slow flavour, which the threshold repair already uses for hold
set hold_eco_cell BUFx2_ASAP7_75t_R
# Buffers in series ahead of one endpoint at most
set hold_eco_max_buffers 4
# Setup slack (ps) over the routed margin that an endpoint must keep before it takes buffers,
# for their delay at SS
set hold_eco_setup_reserve 40.0
