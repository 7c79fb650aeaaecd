# Placement settings

set sdc_file constraints/vlu_func.sdc

# Routing layers, which the placer's congestion estimate and the wire parasitics follow
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_only_layers {M8 M9}

# Global placement
set place_density 0.62

# Reweight nets by slack once, at an overflow of 0.64. Each reweight runs a full repair and
# rebuffers every net, several minutes at this size, so the stock six would not fit a CI run.
# The repairs are kept, which also rebuilds the buffer chains that ABC leaves on wide fanouts.
set timing_reweight_overflow {64}

# Scan enable tree, one buffer for each square bin of the core
set scan_enable_bin 8.0
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Repair
# Slew and capacitance margins (%) of repair_design. Routed wires came out heavier than the
# estimates on run r21, which left 3,128 slew misses at the slow corner.
set slew_margin 15
set cap_margin 10
set tie_separation 5.0

# Setup repair after placement: the worst endpoints first, a fifth of the failing ones in all
set repair_tns_percent 20
set repair_max_passes 100

# Placement guides: name, instance pattern and box (um). The probe queue's box lies beside the
# L1 request pins (l1_req_ready at x 62.6 on the north edge), east of replay bank 0's macros.
set placement_guides {
    probe_queue {u_probe.queue_*} {64.0 104.0 80.0 116.0}
}
