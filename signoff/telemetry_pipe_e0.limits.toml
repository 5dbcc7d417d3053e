# telemetry_pipe_e0: the E0 speed-grade partition of Dargaville-INT, four instances at the top
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"              # C0 outline, kept by E0: 111.24 by 114.48 um
max = 12735
