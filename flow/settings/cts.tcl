# Clock tree settings

set sdc_file constraints/vlu_func.sdc

# Time setup at the slow corner and hold at the fast one in one session
set lib_corners {SS FF}

# Tree buffers, and the clock wires' RC taken from M5, the tree's main layer
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# Lead (ps) of each macro clock pin over the registers' mean arrival at the slow corner, the
# first match counting. The write clocks lead by 40 ps, which covers the hold time of the
# macro inputs at the fast corner. The replay macros' read clock lags by 40 ps instead,
# because the wakeup loop ends at their read address and starts at registers on late leaves.
set macro_clock_leads {
    {u_replay.* rclk -40.0}
    {* * 40.0}
}
set macro_clock_pins {rclk wclk}

# Reach (µm) of the search for a tap on the register tree
set macro_tap_reach 100.0

# Each macro's own clock buffer, placed this far (µm) outside its clock pins, with its
# expected delay (ps) for the first choice of tap, and the rounds and tolerance (ps) of the
# tap correction
set macro_buffer BUFx12_ASAP7_75t_L
set macro_buffer_offset 3.0
set macro_buffer_delay 25.0
set macro_tap_rounds 4
set macro_tap_tolerance 8.0

# Cost of a tap's distance (ps per µm) against its arrival error, to prefer short feeds
set macro_tap_distance_cost 0.2

# Rounds and tolerance (ps) of the clock gate moves, which bring each gated register group's
# mean arrival to the register mean
set gate_tap_rounds 4
set gate_tap_tolerance 10.0

# Repair after the tree
set repair_tns_percent 100
set repair_max_passes 100
set hold_margin 5.0
