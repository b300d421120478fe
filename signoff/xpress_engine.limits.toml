# Limits of the compression engine partition, from the specification.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one engine

[limits]
ir_drop_pct = 1.0              # the engine's share of the 3% static drop; the top takes 2%

[routing]
top_layer = "M6"               # engines route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5, fakeram7_256x32 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz core clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_max_page_cycles"
max = 9600                     # page turnaround for pages of 2,048 tokens or fewer

[[goal]]
figure = "bench_max_build_cycles"
max = 3072                     # last token to a ready code table

[[goal]]
figure = "die_area_um2"
max = 19150                   # the frozen outline, 147.744 x 129.6 um, at 53% utilization
