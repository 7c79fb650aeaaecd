# Synthesis settings

set clock_period 1250
set synth_vts [list $main_vt $fast_vt]
set synth_dont_use [concat $dont_use {SDF* ICG* DFFLQN*}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
