# IVF probe-and-scan slice: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 52,000 instances
cells = 104000

[limits]
# 3% per rail at 1.25 times the peak workload power is 2.4% at that power
ir_drop_pct = 2.4

[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to the core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West fabric ports, across a channel from the fabric adapter
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East result port, abutting the merge router
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register port, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Two vectors every three cycles on the sustained workload
[[goal]]
figure = "bench_vectors_per_kilocycle"
min = 666.0

# From a query's final list beat to its first result beat leaving east
[[goal]]
figure = "bench_max_result_latency_cycles"
max = 24

# Outline at RTL freeze: 53% starting utilization of the frozen netlist, 334.80 x 226.80 um
[[goal]]
figure = "die_area_um2"
max = 76000
