# Compressor top, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock, synchronous to clk with rising edges aligned
create_clock -name ctl_clk -period 1818 -waveform {0 909} [get_ports ctl_clk]
set_clock_uncertainty -setup 55 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# Paths between the two clocks
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 55 -from [get_clocks ctl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 -from [get_clocks ctl_clk] -to [get_clocks clk]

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

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_ctl [at_mean_arrival ctl_clk]

# Page input stream
set_input_delay {*}$outside_clk -max 360 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside_clk -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside_clk -max 410 [get_ports s_axis_tready]
set_output_delay {*}$outside_clk -min 0 [get_ports s_axis_tready]

# Coded output stream
set_output_delay {*}$outside_clk -max 410 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside_clk -min 0 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside_clk -max 360 [get_ports m_axis_tready]
set_input_delay {*}$outside_clk -min 0 [get_ports m_axis_tready]

# AXI4-Lite on ctl_clk
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside_ctl -max 820 $axil_inputs
set_input_delay {*}$outside_ctl -min 0 $axil_inputs
set_output_delay {*}$outside_ctl -max 820 $axil_outputs
set_output_delay {*}$outside_ctl -min 0 $axil_outputs

# Resets
# Bound rst_n from its pin to the two-flop synchronizer to one clk period, so that the
# reset takes effect on the second edge as specified. The pin is asynchronous, so no
# hold check applies to it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound ctl_rst_n to one ctl_clk period for the same reason; no hold check applies.
set_input_delay 0 -clock ctl_clk [get_ports ctl_rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# Scan ports, each chain against its own clock: chains 0 to 34 shift on clk, 35 on ctl_clk
# In functional mode the chains carry no data, so the scan ports get a token
# outside budget of 50 ps here; the shift constraints give them theirs.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain <= 34} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside_clk -max 50 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$outside_clk -min 0 [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$outside_clk -max 50 [get_ports $clk_scan_out]
set_output_delay {*}$outside_clk -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$outside_ctl -max 50 [get_ports {scan_in[35]}]
set_input_delay {*}$outside_ctl -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$outside_ctl -max 50 [get_ports {scan_out[35]}]
set_output_delay {*}$outside_ctl -min 0 [get_ports {scan_out[35]}]

# Take the scan ports out of functional setup timing. With scan_en low every scan flop
# loads its D input, so no scan input reaches a register, and the scan outputs carry
# no functional value (the interface leaves them undefined in functional mode). The
# top bench drives random scan inputs through its functional runs and checks every
# output bit for bit. Hold checks stay, and shift mode times these ports in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
