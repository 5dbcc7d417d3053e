# dargaville_e0: top level of the E0 speed grade of Dargaville-INT
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 at the top

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "pipe*"
modes = ["func"]
input_ns = [0.0, 0.44]         # parsers across the die

[[timing.port]]
name = "timestamp*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "report*"
modes = ["func"]
output_ns = [0.0, 0.34]        # adjacent load balancer

[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_records_per_cycle"   # sustained workload, one record per cycle offered
min = 0.99

[[goal]]
figure = "bench_dropped_records"     # sustained workload
max = 0

[[goal]]
figure = "bench_max_latency_cycles"  # first beat at the west edge to the report, bank idle
max = 18

[[goal]]
figure = "die_area_um2"              # C0 outline, kept by E0: 150.93 um wide, 496.26 um tall
max = 74901
