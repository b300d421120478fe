# Compression engine, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan enable on, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate. Their
# setup and hold times grow by it on both sides.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]
set_max_transition 80 [all_outputs]

# Port budgets: the functional ports take 40% of the shift period, as they still
# launch and capture while the chains shift. The scan ports take the tester's 40% at
# the top's pins and the top's scan routing, derived in the physical design document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 4000

# Scan ports
# The minima come out as in functional mode, since the top's scan pins keep a 0 ps
# minimum in both modes.
set_input_delay {*}$outside -min 55 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 5 [get_ports {scan_out[*]}]
# Scan enable reaches engine 5 last, at 4,423.2 ps, plus 50 ps.
set_input_delay {*}$outside -max 4475 [get_ports scan_en]
# The chains from the top's west pins reach engine 7 last, at 5,345.1 ps, plus 50 ps.
set_input_delay {*}$outside -max 5400 [get_ports {scan_in[*]}]
# Engine 7's chains reach the top's pins last, at 5,043.9 ps, plus 50 ps.
set_output_delay {*}$outside -max 5095 [get_ports {scan_out[*]}]

# Functional ports
# The top's paths are the same in both modes, so each group keeps its functional
# minimum, and the flow's hold repair, which runs in functional mode, covers this mode.
set functional_inputs [get_ports {in_data[*] in_last in_valid out_ready cfg_force_raw rst_n}]
set functional_outputs [get_ports {in_ready out_data[*] out_keep[*] out_user[*] out_valid out_last stat_busy stat_phase[*] stat_page_done stat_raw stat_overflow}]
set_input_delay {*}$outside -max $top_share $functional_inputs
set_input_delay {*}$outside -min 20 [get_ports {in_data[*] in_last in_valid}]
set_input_delay {*}$outside -min 70 [get_ports out_ready]
set_input_delay {*}$outside -min 50 [get_ports cfg_force_raw]
set_input_delay {*}$outside -min 35 [get_ports rst_n]
set_output_delay {*}$outside -max $top_share $functional_outputs
set_output_delay {*}$outside -min -45 [get_ports in_ready]
set_output_delay {*}$outside -min -30 [get_ports {out_data[*] out_keep[*] out_user[*] out_valid out_last}]
set_output_delay {*}$outside -min -15 [get_ports {stat_busy stat_phase[*] stat_page_done stat_raw stat_overflow}]
