# mcw_top: crossbar, watermark minimum, epoch counter and register port,
# with eight mcw_part partitions.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells of the top's own logic.
cells = 32000

[limits]
# 3% per rail at 1.25 times virus power, top and partition together, is 2.4% at
# the virus power itself; the top's share, from the bumps to the partition pins.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# Functional port budgets, outside delays

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rdreq_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "rdata_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "wm_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports in functional mode, where the SDC times them

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# Scan shift port budgets

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the power-virus workload

[[goal]]
figure = "bench_write_rate_pct"
min = 99.5

[[goal]]
figure = "bench_descriptor_rate_pct"
min = 99.5

[[goal]]
figure = "bench_watermark_latency_cycles"
max = 7

# Outline at RTL freeze: the 5:2 rectangle of four partition columns, three
# 12 um channels and the edge channels (218,283 um2 at the freeze).
[[goal]]
figure = "die_area_um2"
min = 214000
max = 222000
