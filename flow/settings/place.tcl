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

# Fan-out trees by location (flow/fanout_trees.tcl): for each tree, its buffer name prefix, its
# driver, and for each level from the loads up, the bin size (um) and the buffer. On run r52 the
# repairs had chained up to 13 buffers from the core reset synchronizer to the replay age
# matrices (1.5 ns at SS on the global route), and on run r53 12 from the dispatch read select
# to the address lanes (-154.7 ps routed). The read select's loads are fewer and its paths
# critical, so its tree has two levels of larger bins.
set fanout_trees {
    reset_tree {core_reset_n$_DFF_P_} {
        8.0 BUFx4_ASAP7_75t_L
        32.0 BUFx12_ASAP7_75t_L
        96.0 BUFx16f_ASAP7_75t_L
    }
    select_tree {u_dispatch.read_select$_SDFF_PN0_} {
        16.0 BUFx6f_ASAP7_75t_L
        64.0 BUFx16f_ASAP7_75t_L
    }
}

# Repair
# Slew and capacitance margins (%) of repair_design. Routed wires came out heavier than the
# estimates on run r21, which left 3,128 slew misses at the slow corner.
set slew_margin 15
set cap_margin 10
set tie_separation 5.0

# Setup repair after placement: the worst endpoints first, a fifth of the failing ones in all
set repair_tns_percent 20
set repair_max_passes 100

# Placement guides: name, instance patterns and box (um). The probe queue's box lies beside the
# L1 request pins (l1_req_ready at x 62.6 on the north edge), east of replay bank 0's macros.
# The core reset synchronizer sits near the die centre, just above the merge macros (top edge at
# y 64.7) in the channel between merge banks 3 and 4. Its second stage drives the synchronous core reset of nearly every
# register; placed at (37, 47) in run r45 it crossed the die to replay bank 1's age matrix through
# a 12-level buffer chain and missed setup by 59.6 ps at SS. rst_n to the first stage has a
# 750 ps budget (set_max_delay of one period less the 500 ps input delay), which the 95 um from
# the west pins leaves ample.
set placement_guides {
    probe_queue {u_probe.queue_*} {64.0 104.0 80.0 116.0}
    core_reset_sync {u_core_reset_sync.stage1* core_reset_n$*} {94.0 67.0 102.0 71.0}
}
