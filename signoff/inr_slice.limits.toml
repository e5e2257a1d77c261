# Kolwezi-INR slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                       # ceiling: twice the planned 35,000 cells

[limits]
ir_drop_pct = 1.0                   # slice share of the 3% VDD budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 6.0      # IR analysis estimates
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_flits_per_cycle"    # workload run, round trip just under four cycles per window entry
min = 0.995                         # one flit per cycle in the steady part of the stream
