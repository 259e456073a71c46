# Connection scheduler: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances after scan; this is the ceiling
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_2048x39 = 4.0

[timing]
max_delay_ns = 1.2

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.212
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: descriptor input
[[timing.port]]
name = "desc_in_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# west edge: dispatch output
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east edge: connection command bus
[[timing.port]]
name = "link_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east edge: link events on link_clk
[[timing.port]]
name = "link_evt*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# south edge: register port on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_enq_interval"
max = 2.0

[[goal]]
figure = "bench_disp_interval"
max = 1.0

[[goal]]
figure = "bench_pick_interval"
max = 4.0

[[goal]]
figure = "bench_accept_to_dispatch"
max = 6

# outline frozen at RTL freeze: 56% of the core from the frozen scan netlist, 1.2 to 1
[[goal]]
figure = "die_area_um2"
min = 54182.0
max = 54183.0

[[goal]]
figure = "die_width_um"
min = 254.98
max = 254.99

[[goal]]
figure = "die_height_um"
min = 212.48
max = 212.50
