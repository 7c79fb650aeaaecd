# Scan settings

# Chains: 16 on clk, then one on pclk, each numbered by its scan_in and scan_out bit
set scan_clocks {clk pclk}
set scan_chain_counts {clk 16 pclk 1}

# Order each chain out along the lower half of its band and back along the upper half, up
# and down columns of this width (µm), so that both ends lie near the scan pins
set scan_column_width 4.0

# Buffer on each scan input, next to its pin
set scan_in_buffer BUFx2_ASAP7_75t_L

# First stages of the synchronizers, which must never end a chain
set sync_first_stage_pattern {*_sync.stage1*}

# Chains stitched again after the clock tree sweep their leaves in windows of this width (µm),
# latest leaf first in each window. Neighbours whose clock lags by more than the limit (ps) are
# counted in the log.
set scan_restitch_window 10.0
set scan_restitch_lag_limit 10.0
