# Power grid settings

set grid_pin_layer M9
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0}
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6}
