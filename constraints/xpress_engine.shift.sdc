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
# launch and capture while the chains shift, and keep their functional minima, since the
# top's paths are the same in both modes and the flow's hold repair, which runs in
# functional mode, covers this mode. The scan ports take the tester's 40% at the top's
# pins and the top's scan routing. The values are derived from the top's flat paths and
# written to constraints/xpress_engine.budgets.tcl by make engine-budgets-derive
# (Physical design, "Engine port budgets").
source /opt/signoff/sdc.tcl
source constraints/xpress_engine.budgets.tcl
set outside [at_mean_arrival clk]
set top_share 4000

# Scan ports
set_input_delay {*}$outside -min $engine_budget(shift,scan_en,min) [get_ports scan_en]
set_input_delay {*}$outside -max $engine_budget(shift,scan_en,max) [get_ports scan_en]
set_input_delay {*}$outside -min $engine_budget(shift,scan_in,min) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $engine_budget(shift,scan_in,max) [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min $engine_budget(shift,scan_out,min) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $engine_budget(shift,scan_out,max) [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {in_data[*] in_last in_valid out_ready cfg_force_raw rst_n}]
set functional_outputs [get_ports {in_ready out_data[*] out_keep[*] out_user[*] out_valid out_last stat_busy stat_phase[*] stat_page_done stat_raw stat_overflow}]
set_input_delay {*}$outside -max $top_share $functional_inputs
set_output_delay {*}$outside -max $top_share $functional_outputs
foreach {signal ports} {in_data {in_data[*]} in_last in_last in_valid in_valid out_ready out_ready
        cfg_force_raw cfg_force_raw rst_n rst_n} {
    set_input_delay {*}$outside -min $engine_budget(func,$signal,min) [get_ports $ports]
}
foreach {signal ports} {in_ready in_ready out_data {out_data[*]} out_keep {out_keep[*]} out_user {out_user[*]}
        out_valid out_valid out_last out_last stat_busy stat_busy stat_phase {stat_phase[*]}
        stat_page_done stat_page_done stat_raw stat_raw stat_overflow stat_overflow} {
    set_output_delay {*}$outside -min $engine_budget(func,$signal,min) [get_ports $ports]
}
