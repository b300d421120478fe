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

# Partition budgets against the registers' mean clock arrival, derived from the top's
# paths in the physical design document. A minimum serves its whole group, and a maximum
# the signal whose top path it bounds.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 364

# Page link in
# The east slice reaches engine 6 first, at 48.9 ps, less 25 ps.
set_input_delay {*}$outside -min 20 [get_ports {in_data[*] in_last in_valid}]
# The shared bus reaches engine 1 last, at 600.0 ps, plus 50 ps.
set_input_delay {*}$outside -max 650 [get_ports {in_data[*]}]
# The shared last flag reaches engine 5 last, at 373.5 ps, plus 50 ps.
set_input_delay {*}$outside -max 425 [get_ports in_last]
# The dispatch registers reach engine 4's valid last, at 347.3 ps, plus 50 ps.
set_input_delay {*}$outside -max 400 [get_ports in_valid]
# Engine 0's ready may change from 19.6 ps after the mean at the dispatch registers,
# and 25 ps later here.
set_output_delay {*}$outside -min -45 [get_ports in_ready]
# The east slice takes engine 3's ready last, at 291.6 ps, plus 50 ps.
set_output_delay {*}$outside -max 345 [get_ports in_ready]

# Coded link out
# Engine 4's keep bits may change from 4.3 ps after the mean at the merge, and 25 ps
# later here.
set_output_delay {*}$outside -min -30 [get_ports {out_data[*] out_keep[*] out_user[*] out_valid out_last}]
# The AND-OR chain to the merge takes engine 5's data last, at 551.7 ps, plus 50 ps.
set_output_delay {*}$outside -max 605 [get_ports {out_data[*]}]
# The east slice takes engine 3's keep bits last, at 460.4 ps, plus 50 ps.
set_output_delay {*}$outside -max 515 [get_ports {out_keep[*]}]
# The east slice takes engine 3's user bits last, at 477.6 ps, plus 50 ps.
set_output_delay {*}$outside -max 530 [get_ports {out_user[*]}]
# The merge takes engine 5's valid last, at 432.8 ps, plus 50 ps.
set_output_delay {*}$outside -max 485 [get_ports out_valid]
# The merge's latest last flag is engine 1's, at 369.7 ps, plus 50 ps.
set_output_delay {*}$outside -max 420 [get_ports out_last]
# The merge's ready reaches engine 0 first, at 98.6 ps, less 25 ps.
set_input_delay {*}$outside -min 70 [get_ports out_ready]
# The merge's ready reaches engine 5 last, at 440.9 ps, plus 50 ps.
set_input_delay {*}$outside -max 495 [get_ports out_ready]

# Configuration and status
# The east slice reaches engine 2 first, at 76.5 ps, less 25 ps.
set_input_delay {*}$outside -min 50 [get_ports cfg_force_raw]
# The dispatch registers reach engine 5 last, at 467.8 ps, plus 50 ps.
set_input_delay {*}$outside -max 520 [get_ports cfg_force_raw]
# Engine 0's busy flag may change from 10.7 ps before the mean at the counters, and
# 25 ps later here.
set_output_delay {*}$outside -min -15 [get_ports {stat_busy stat_phase[*] stat_page_done stat_raw stat_overflow}]
# The east slice takes engine 7's busy flag last, at 307.8 ps, plus 50 ps.
set_output_delay {*}$outside -max 360 [get_ports stat_busy]
# The counters take engine 1's raw flag last, at 367.7 ps, plus 50 ps.
set_output_delay {*}$outside -max 420 [get_ports stat_raw]
# The counters take engine 1's overflow flag last, at 410.0 ps, plus 50 ps.
set_output_delay {*}$outside -max 460 [get_ports stat_overflow]
# The top leaves the phase and page-done flags open, so they keep the planned 40% share.
set_output_delay {*}$outside -max $top_share [get_ports {stat_phase[*] stat_page_done}]

# Reset, synchronized to clk by the top
# The east slice reaches engine 2 first, at 62.6 ps, less 25 ps.
set_input_delay {*}$outside -min 35 [get_ports rst_n]
# The synchronizer reaches engine 5 last, at 454.5 ps, plus 50 ps.
set_input_delay {*}$outside -max 505 [get_ports rst_n]

# Scan ports
# Scan enable reaches engine 4 first, at 80.2 ps, and scan out may change from 33.6 ps
# before the mean at the top's pins, each with 25 ps more. The top times these ports for
# hold only in this mode, so the maxima keep the planned 40% share.
set_input_delay {*}$outside -min 55 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $top_share [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
