# Duckweed-OPA top level, 1228.8 MHz grade, after its metal-only functional ECO (the command-space interrupt): the specification's limits, the same as for duckweed_opa_grade2.
# Port budgets and the SRAM power assumption are the 1105.92 MHz grade's scaled with the clock.
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.34

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.3664]
output_ns = [0.0, 0.3664]

[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.3259]
output_ns = [0.0, 0.3259]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.8138]
output_ns = [0.0, 0.8138]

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
