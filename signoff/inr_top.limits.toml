# Kolwezi-INR top: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                       # ceiling: twice the planned 30,000 top cells

[limits]
ir_drop_pct = 2.0                   # top share of the 3% VDD budget; VDDA is held to 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.pll_core = 4.0             # PLL analog supply, estimate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]

[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[goal]]
figure = "bench_flits_per_cycle"    # workload run over all eight links
min = 0.995                         # one flit per cycle in the steady part of the stream

[[goal]]
figure = "bench_rsp_to_axi_cycles"  # response flit at a link pin to its write data at an AXI pin
max = 16
