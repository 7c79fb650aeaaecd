# Power grid settings

set grid_pin_layer M9
set rail_width 0.018

# Core straps, joined to the rails by via stacks
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Upper mesh. M7 and M8 follow the 5.4 um strap pitch, so that no macro current runs more than
# 2.7 um along M6 or M7, and M9 halves the M8 run to the supply pins.
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.2}
set strap_m8 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0}
set strap_m9 {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0}

# Macro straps, at least three a net over each macro with one pair beside the centre of its
# M4 rails. The width gives each M6 crossing four cuts instead of two.
set macro_strap_m5 {-width 0.216 -spacing 0.072 -pitch 1.8 -offset 2.02}
