# Limits of the compressor top, from the specification.
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each engine takes 1%

[routing]
top_layer = "M7"               # the top routes signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz core clock, the fabric's
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.818              # 550 MHz AXI4-Lite clock, synchronous to clk
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.055]

[[timing.port]]
name = "s_axis_*"              # page input stream
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "m_axis_*"              # coded page output stream
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "s_axil_*"              # AXI4-Lite configuration and status, on ctl_clk
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[goal]]
figure = "bench_bytes_per_kcycle"
min = 3364                     # 3.7 GB/s at 1.1 GHz, in the sustained workload

[[goal]]
figure = "die_area_um2"
max = 198160                   # the frozen outline, 658.8 x 300.78 um: eight engines, channels and spine
