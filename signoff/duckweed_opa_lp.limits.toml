# Duckweed-OPA top level, low-power revision of the 1105.92 MHz grade: the specification's limits for duckweed_opa_lp.
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
workload = "test=workload_k8"
mode = "func"

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.808
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.904]
output_ns = [0.0, 0.904]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_update"
max = 2.0

# Same outline as the 1105.92 MHz top: 368.550 x 206.550 um.
[[goal]]
figure = "die_area_um2"
max = 76124.1

# The customer's budget for one engine on the top's sustained workload run,
# each tile counted at its own run's power.
[[goal]]
figure = "power_mw"
max = 150.0
