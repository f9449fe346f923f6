# Fieldfare NCC alignment chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 32,000 instances after scan insertion
cells = 64000

[limits]
# 2% per core rail at 1.25 times the workload's power.
# Static drop is linear in current, so 2% / 1.25 = 1.6% at the workload's own power.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.333

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0

# Pixel clock, at the core rate in scan capture
[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "pix_clk"
modes = ["capture"]
period_ns = 8.333

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 50.0

# JTAG
[[timing.clock]]
name = "jtag_tck"
period_ns = 100.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Pixel port
[[timing.port]]
name = ["pix_data*", "pix_lval", "pix_fval"]
modes = ["func", "bist"]
input_ns = [2.0, 9.0]

# JTAG
[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
input_ns = [40.0, 40.0]

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 45.0]

# Scan at shift rate
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [20.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 22.0]

# Status outputs, each value held for eight core cycles
[[timing.port]]
name = ["st_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# Board drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

# Sustained unpruned throughput: core cycles per template pass of one lane group
[[goal]]
figure = "bench_pass_cycles"
max = 1056

# Ten RM_IHPSG13_1P_512x64_c2_bm_bist macros of 150,102.4 um2 each
[[goal]]
figure = "macro_area_um2"
min = 1501000

# Outline at RTL freeze: 3,114.72 um square, the die that the core at 53%
# utilization gives (52.72% routed)
[[goal]]
figure = "die_area_um2"
max = 9701500
