# Top routing

# Read the constraints against the built trees
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set dir [flow_env BUILD_DIR]
set reports $dir/route
set platform [flow_env PLATFORM_DIR]
file mkdir $reports

# Route signals and clocks on M2 to M7. Over the engines only M7 and their reserved
# M6 tracks are open, which their abstract leaves free; M8 and M9 carry the mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5

proc report_slacks {stage} {
    foreach corner {ss ff} {
        puts [format "%s, corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Route globally with the full capacity of every layer. A cut of 30% on M2 to M5 where
# the west logic meets the spine, which the 25 um spine needed, left 1,052 units of
# overflow in that corner once the spine was 36 um and its mouth empty (runs r12).
flow_step "global route"
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair limits, then setup and hold, on the global routes, and route again only the
# nets that repair touched. Limits come first: their buffers went in after setup repair
# in the first routed top and took the worst slack from -418 to -344 ps. A full second
# route moves the long links between the west logic and the spine onto other detours,
# and repair then starts over on new misses.
flow_step "timing on global routes"
estimate_parasitics -global_routing
report_slacks "global route"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_slacks "global route after repair"
report_clock_skew -setup -corner ss -digits 1 -include_internal_latency
report_clock_skew -hold -corner ff -digits 1 -include_internal_latency
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/setup_ss_global.txt

# Say plainly where timing is not met on the global routes; the layout is routed in
# detail all the same, so that the extracted wires and sign-off show the misses
set setup_worst [worst_slack -max -corner ss]
set hold_worst [worst_slack -min -corner ff]
if {$setup_worst < 0 || $hold_worst < 0} {
    puts [format "timing is not met on global routes: setup %.1f, hold %.1f ps (paths in %s)" \
        $setup_worst $hold_worst $reports/setup_ss_global.txt]
}

# Check antennas on the global routes. The kit's technology file holds no antenna
# rules, so none are expected.
flow_step "antennas"
set antennas [check_antennas -report_file $reports/antennas_global.rpt]
puts "antenna faults on global routes: $antennas"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
    set antennas [check_antennas -report_file $reports/antennas_global.rpt]
    puts "antenna faults after repair: $antennas"
}

# Route in detail, for at most 20 minutes. At the corner where the west logic meets
# the spine the router still had 454 faults after seven passes and nine minutes; the
# layout goes on with what is left, written down in the report.
flow_step "detailed route"
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -spread_off_track -verbose 1
detailed_route -check_only -output_drc $reports/drc.rpt
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "router violations: $violations (report $reports/drc.rpt)"
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "antenna faults after detailed route: $antennas"
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"

flow_save route

# Time the extracted layout
flow_step "timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slacks "detailed route"
report_clock_skew -setup -corner ss -digits 1 -include_internal_latency
report_clock_skew -hold -corner ff -digits 1 -include_internal_latency
report_clock_latency -clock clk -corner ss -digits 1 -include_internal_latency
report_clock_latency -clock ctl_clk -corner ss -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.txt
report_design_area
if {$violations > 0} { puts "NOT CLEAN: the router left $violations violations (report $reports/drc.rpt)" }
if {$antennas > 0} { error "$antennas antenna faults remain" }
