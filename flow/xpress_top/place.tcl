# Top placement

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set reports [flow_env BUILD_DIR]/place
file mkdir $reports

# Route signals up to M7; M8 and M9 carry the supply mesh
set_routing_layers -signal M2-M7 -clock M2-M7

# Estimate signal wires on M4 to M7. Over the engines only the reserved M6 tracks and
# M7 are open to the top, and the links along the spine are long enough to be routed
# high, so the platform's average of all layers would make them twice as resistive.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# Buffer the ports, and keep their buffers with the rest of the west logic. The buffer
# is named, since the smallest usable one is a delay cell.
flow_step "buffering ports"
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set west [$block findRegion west_logic]
set port_cells 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
        $west addInst $inst
        incr port_cells
    }
}
puts "port buffers added to the west region: $port_cells"

# Place globally, by timing, with the clocks still ideal. The cells are spread thinly:
# at a target density of 0.5 the worst VSS drop, 16.6 mV, lay in the slice's cluster in
# the spine; at 0.25 it was 9.2 mV, and the slack was better.
flow_step "global placement"
global_placement -timing_driven -density 0.25

# Stitch the top's own chains where the flops now stand
flow_step "stitching scan chains"
source [file dirname [info script]]/scan_chains.tcl

# Stop on gaps in the constraints, now that every scan input is driven
flow_check_setup

estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
flow_step "repairing the design"
repair_design
detailed_placement
estimate_parasitics -placement
flow_step "repairing setup"
repair_timing -setup

# Legalize
flow_step "detailed placement"
detailed_placement
check_placement -verbose
global_connect

# Report the slow corner, and the arrival at each engine input, which the engine's port
# budgets bound (constraints/xpress_engine.budgets.tcl)
flow_step "timing at placement"
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -format full -fields {slew capacitance fanout} > $reports/setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/hold_ff.txt
report_checks -to [get_pins -of_objects [get_cells u_engine_*] -filter "direction == input"] -path_delay max \
    -scenes ss -format end -group_path_count 100 -endpoint_path_count 1 > $reports/engine_inputs_ss.txt
report_design_area
report_cell_usage > $reports/cells.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

flow_save place

# Route globally to measure congestion; the routes are not kept
flow_step "global route for congestion"
file delete -force $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
