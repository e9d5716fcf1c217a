# Faience-TPMI hard macro, release 2.3: a carrier-wide single-layer limit, as a metal-only change on release 2.2
kind = "block"
kit = "asap7"

# Planned size: the first synthesis gave 88,675 cells with two engines, about
# 92,000 placed; sign-off holds the synthesized netlist to 1.5 times this
cells = 100000

# axi_clk is divided outside the macro from the source of core_clk
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# Clocks by mode: core_clk at 1.2 GHz, axi_clk at half of it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite, south edge, distant fabric, timed on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core reset from the SoC reset controller, retimed beside the row
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports and every other port in shift, 40% of the 5 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West and east chains, abutting neighbor, and the rest in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput with all 62 candidates enabled
[[goal]]
figure = "bench_group_cycles"
max = 320

[[goal]]
figure = "bench_user_cycles"
max = 5120

# Outline of release 2.0, about 2:1 along the row (release 1.0: 41,770 um2)
[[goal]]
figure = "die_area_um2"
max = 35000
