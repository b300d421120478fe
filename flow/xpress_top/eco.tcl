# Top timing ECO

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set platform [flow_env PLATFORM_DIR]
set dir [flow_env BUILD_DIR]
set block [ord::get_db_block]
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

# Time the routed wires
flow_step "extracting the routed wires"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slacks "routed"
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair limits and setup on the extracted wires, with margins for the sign-off
# extraction
flow_step "repairing on extracted wires"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10

repair_timing -setup -setup_margin 10

# Lend clock time to the west registers that take late engine links, whose outputs no
# repair at the top can make earlier; sign-off read these paths 17 ps worse than the
# flow (runs r11). Each
# such register gets delay cells on its clock pin until the flow reads 25 ps of slack;
# the hold repair below pays for the later capture.
flow_step "lending clock time to late engine links"
set skew_margin 25.0
set dbu [$block getDefUnits]

# Registers at the ports must stay within 5% of the period (45 ps) of the mean clock
# arrival, which sign-off checks: one delay cell put m_axis_tkeep[29] 47 ps late, and
# one BUFx2 48 ps in another layout. A port register takes one BUFx2 at most, and only
# while its clock comes no more than 8 ps after the mean, which leaves 5 ps of the bound
# for the difference between the flow's clock arrivals and sign-off's.
proc clock_arrival_at {pin} {
    with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { error "no clk arrival at $pin" }
    return [expr {($early + $late) / 2}]
}
set port_mean [mean_clock_arrival clk ss]
puts [format "mean clock arrival of the registers at ss: %.1f ps" $port_mean]
set port_registers {}

# Leave the scan ports out, since scan enable reaches every scan flop and would make
# every register a port register
proc data_ports {ports} {
    lmap port $ports { if {[regexp {^scan_} [get_full_name $port]]} continue; set port }
}
set data_inputs [data_ports [all_inputs -no_clocks]]
set data_outputs [data_ports [all_outputs]]
foreach inst [concat [get_fanin -to $data_outputs -startpoints_only -only_cells] \
        [get_fanout -from $data_inputs -endpoints_only -only_cells]] {
    set name [get_full_name $inst]
    if {$name ne ""} { dict set port_registers $name 1 }
}
puts "port registers: [dict size $port_registers]"
set lent 0
set cells_lent {}
foreach round {1 2 3} {
    set late {}
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $skew_margin] {
        if {![string match "u_engine_*" [get_full_name [$path_end startpoint]]]} continue
        set register [get_full_name [get_cells -of_objects [$path_end endpoint]]]
        if {[string match "u_engine_*" $register]} continue
        if {[dict exists $port_registers $register]} {
            if {[dict exists $cells_lent $register]} continue
            set ahead [expr {[clock_arrival_at [get_pins $register/CLK]] - $port_mean}]
            if {$ahead > 8.0} {
                puts [format "  %s: clock %.1f ps after the mean, no delay lent" $register $ahead]
                continue
            }
        }
        dict set late $register 1
    }
    if {![dict size $late]} break
    foreach name [dict keys $late] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set cell [expr {[dict exists $port_registers $name] ? "BUFx2_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] \
            -buffer_name clkbuf_lend_$lent -net_name clknet_lend_$lent -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict incr cells_lent $name
        incr lent
    }
    puts "round $round: [dict size $late] registers delayed"
}
puts "delay cells lent to engine links: $lent"
# Sign-off reads the page input ports' hold paths about 6 ps worse than this session:
# it takes a reference register 3.5 ps earlier for the port budgets and drives the clock
# port (s_axis_tdata[46] into the dispatch: 12.2 ps here, 6.1 ps at sign-off, runs r15).
# The margin keeps sign-off's hold above its 8 ps aim.
repair_timing -hold -hold_margin 16
detailed_placement
check_placement -verbose

# Route again every net whose cells changed, moved or are new
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO touched [dict size $touched] nets"
global_connect
global_route -end_incremental -congestion_report_file $dir/eco_congestion.rpt

flow_step "detailed route"
proc count_violations {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
set violations [count_violations $dir/eco_drc.rpt]

# Route the nets of any short left again from scratch. Cells that the ECO places close
# together at the spine's edge can leave shorts on M2 that further passes keep, so the
# cells next to each short are padded and placed again first, then every net of a cell
# that moved is routed anew.
foreach round {1 2 3} {
    if {$violations == 0} break
    set handle [open $dir/eco_drc.rpt]
    set report [read $handle]
    close $handle
    set nets [lsort -unique [regexp -all -inline {net:\S+} $report]]
    set near {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set box [list [expr {round(($x1 - 1.5) * $dbu)}] [expr {round(($y1 - 1.5) * $dbu)}] \
            [expr {round(($x2 + 1.5) * $dbu)}] [expr {round(($y2 + 1.5) * $dbu)}]]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [$inst isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] ||
                [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} continue
            dict set near [$inst getName] 1
        }
    }
    puts "router violations after call $round: $violations on [llength $nets] nets, [dict size $near] cells beside them"
    set placed {}
    foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    set_placement_padding -instances [get_cells [dict keys $near]] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells [dict keys $near]] -left 0 -right 0
    set again {}
    foreach name $nets { dict set again [string range $name 4 end] 1 }
    foreach inst [$block getInsts] {
        if {[dict get $placed [$inst getName]] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set again [$net getName] 1
        }
    }
    foreach name [dict keys $again] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "nets routed again: [dict size $again]"
    global_connect
    global_route -end_incremental -congestion_report_file $dir/eco_congestion_$round.rpt
    detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
    set violations [count_violations $dir/eco_drc.rpt]
}
# Give a stronger buffer to every buffer or delay cell that drives a pin past its slew
# limit on the extracted wires, and route what that moves. The repair reads such a net
# on estimated wires once it changes a cell on it: in the release run of 1.1 an HB1xp67
# drove 35 um to 343 ps, which the repair left alone.
flow_step "resizing the drivers of slew violations"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
with_output_to_variable violators { report_check_types -max_slew -violators }
set stronger [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set resize {}
foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(HB|BUF)} $master] || $master eq [$stronger getName]} continue
    dict set resize [$driver getName] "$master, for $pin"
}
if {[dict size $resize]} {
    set placed {}
    foreach inst [$block getInsts] { dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
    global_route -start_incremental
    dict for {name reason} $resize {
        puts "  $name: $reason, to [$stronger getName]"
        [$block findInst $name] swapMaster $stronger
    }
    detailed_placement
    set again {}
    foreach inst [$block getInsts] {
        if {[dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set again [$net getName] $net
        }
    }
    foreach net [dict values $again] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "nets routed again: [dict size $again]"
    global_connect
    global_route -end_incremental -congestion_report_file $dir/eco_congestion_resize.rpt
    detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
    set violations [count_violations $dir/eco_drc.rpt]
}
puts "drivers of slew violations resized: [dict size $resize]"
puts "router violations: $violations (report $dir/eco_drc.rpt)"

flow_save eco

# Check the result on extracted wires
flow_step "timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slacks "after the ECO"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $dir/eco_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $dir/eco_hold_ff.txt
if {$violations > 0} { puts "NOT CLEAN: the ECO left $violations router violations" }
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set over [regexp -all -line {\(VIOLATED\)} $limits]
if {$over > 0} { puts "NOT CLEAN: the ECO left $over pins over their slew or capacitance limit" }
