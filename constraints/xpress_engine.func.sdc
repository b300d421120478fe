# Compression engine, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Hold scan enable off in functional mode. The flow sets flow_scan_free to leave it
    # switching, so that shift paths between scan flops also get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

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

# Partition budgets against the registers' mean clock arrival. The values are derived
# from the top's flat paths and written to constraints/xpress_engine.budgets.tcl by
# make engine-budgets-derive (Physical design, "Engine port budgets"). A minimum serves
# its whole group, and a maximum the signal whose top path it bounds.
source /opt/signoff/sdc.tcl
source constraints/xpress_engine.budgets.tcl
set outside [at_mean_arrival clk]

# Page link in
set_input_delay {*}$outside -min $engine_budget(func,in_data,min) [get_ports {in_data[*]}]
set_input_delay {*}$outside -max $engine_budget(func,in_data,max) [get_ports {in_data[*]}]
set_input_delay {*}$outside -min $engine_budget(func,in_last,min) [get_ports in_last]
set_input_delay {*}$outside -max $engine_budget(func,in_last,max) [get_ports in_last]
set_input_delay {*}$outside -min $engine_budget(func,in_valid,min) [get_ports in_valid]
set_input_delay {*}$outside -max $engine_budget(func,in_valid,max) [get_ports in_valid]
set_output_delay {*}$outside -min $engine_budget(func,in_ready,min) [get_ports in_ready]
set_output_delay {*}$outside -max $engine_budget(func,in_ready,max) [get_ports in_ready]

# Coded link out
set_output_delay {*}$outside -min $engine_budget(func,out_data,min) [get_ports {out_data[*]}]
set_output_delay {*}$outside -max $engine_budget(func,out_data,max) [get_ports {out_data[*]}]
set_output_delay {*}$outside -min $engine_budget(func,out_keep,min) [get_ports {out_keep[*]}]
set_output_delay {*}$outside -max $engine_budget(func,out_keep,max) [get_ports {out_keep[*]}]
set_output_delay {*}$outside -min $engine_budget(func,out_user,min) [get_ports {out_user[*]}]
set_output_delay {*}$outside -max $engine_budget(func,out_user,max) [get_ports {out_user[*]}]
set_output_delay {*}$outside -min $engine_budget(func,out_valid,min) [get_ports out_valid]
set_output_delay {*}$outside -max $engine_budget(func,out_valid,max) [get_ports out_valid]
set_output_delay {*}$outside -min $engine_budget(func,out_last,min) [get_ports out_last]
set_output_delay {*}$outside -max $engine_budget(func,out_last,max) [get_ports out_last]
set_input_delay {*}$outside -min $engine_budget(func,out_ready,min) [get_ports out_ready]
set_input_delay {*}$outside -max $engine_budget(func,out_ready,max) [get_ports out_ready]

# Configuration and status. The top leaves the phase and page-done flags open, so their
# maxima keep the planned 40% share.
set_input_delay {*}$outside -min $engine_budget(func,cfg_force_raw,min) [get_ports cfg_force_raw]
set_input_delay {*}$outside -max $engine_budget(func,cfg_force_raw,max) [get_ports cfg_force_raw]
set_output_delay {*}$outside -min $engine_budget(func,stat_busy,min) [get_ports stat_busy]
set_output_delay {*}$outside -max $engine_budget(func,stat_busy,max) [get_ports stat_busy]
set_output_delay {*}$outside -min $engine_budget(func,stat_raw,min) [get_ports stat_raw]
set_output_delay {*}$outside -max $engine_budget(func,stat_raw,max) [get_ports stat_raw]
set_output_delay {*}$outside -min $engine_budget(func,stat_overflow,min) [get_ports stat_overflow]
set_output_delay {*}$outside -max $engine_budget(func,stat_overflow,max) [get_ports stat_overflow]
set_output_delay {*}$outside -min $engine_budget(func,stat_phase,min) [get_ports {stat_phase[*]}]
set_output_delay {*}$outside -max $engine_budget(func,stat_phase,max) [get_ports {stat_phase[*]}]
set_output_delay {*}$outside -min $engine_budget(func,stat_page_done,min) [get_ports stat_page_done]
set_output_delay {*}$outside -max $engine_budget(func,stat_page_done,max) [get_ports stat_page_done]

# Reset, synchronized to clk by the top
set_input_delay {*}$outside -min $engine_budget(func,rst_n,min) [get_ports rst_n]
set_input_delay {*}$outside -max $engine_budget(func,rst_n,max) [get_ports rst_n]

# Scan ports. The top times these ports for hold only in this mode, so the maxima keep
# the planned 40% share.
set_input_delay {*}$outside -min $engine_budget(func,scan_en,min) [get_ports scan_en]
set_input_delay {*}$outside -max $engine_budget(func,scan_en,max) [get_ports scan_en]
set_input_delay {*}$outside -min $engine_budget(func,scan_in,min) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $engine_budget(func,scan_in,max) [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min $engine_budget(func,scan_out,min) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $engine_budget(func,scan_out,max) [get_ports {scan_out[*]}]
