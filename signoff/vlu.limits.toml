# Bukoba-VLU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Functional port budgets, from the mean clock arrival
[[timing.port]]
name = ["l1_req_*"]
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = ["l1_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.810]

[[timing.port]]
name = ["l1_fill_*"]
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["vrf_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Twelve 64x64 macros: eight merge banks and four replay-queue macros
[[goal]]
figure = "macro_area_um2"
min = 2808.0

# Sustained hit throughput, printed by the workload run
[[goal]]
figure = "bench_hit_groups_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: a die of 196.128 um by 124.200 um
[[goal]]
figure = "die_area_um2"
min = 24350.0
max = 24360.0
