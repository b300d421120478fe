# Top clock trees

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set engine_views [flow_env ENGINE_VIEWS]
set reports [flow_env BUILD_DIR]/cts
file mkdir $reports
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5 M6 M7}

# Estimate clock wires as M5, on which the trunk and branches are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffer BUFx12f_ASAP7_75t_L
set buffer_master [$db findMaster $clock_buffer]

# Read the engines' clock insertion from the arcs measured for their views: the mean
# arrival at their registers, at a 20 ps edge on the pin
proc engine_insertion {corner} {
    set handle [open $::engine_views/xpress_engine_$corner.arcs.json]
    set text [read $handle]
    close $handle
    foreach key {clock_slews mean} {
        if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> values]} {
            error "the $corner arcs of the engine have no $key"
        }
        set $key [split [string map {" " "" "\n" ""} $values] ,]
    }
    set index [lsearch -exact -real $clock_slews 20]
    if {$index < 0} { error "the $corner arcs of the engine have no 20 ps clock edge" }
    return [lindex $mean $index]
}
foreach corner {ss ff} {
    set insertion($corner) [engine_insertion $corner]
    puts [format "engine clock insertion at %s: %.1f ps" $corner $insertion($corner)]
}

# Find the engines and the spine between their rows
flow_step "finding the clock sinks"
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
set columns {}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend engine_pins $iterm
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
if {[llength $engine_pins] != 8} { error "expected 8 engine clock pins on clk, found [llength $engine_pins]" }
set spine_y [expr {($spine_low + $spine_high) / 2}]
puts [format "engine clock pins: 8 in %d columns; spine %.3f-%.3f um" [dict size $columns] [um $spine_low] [um $spine_high]]

# Sort the registers on clk into the west logic and the spine slice, each by its
# region, and the few free ones by the nearer of the two
set west [$block findRegion west_logic]
set slice [$block findRegion spine_slice]
set west_box [lindex [$west getBoundaries] 0]
set slice_box [lindex [$slice getBoundaries] 0]
set slice_x [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
set groups {west {} slice {}}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set region [$inst getRegion]
    if {$region eq "NULL"} {
        lassign [$inst getLocation] x y
        set group [expr {abs($x - [$west_box xMax]) < abs($x - $slice_x) ? "west" : "slice"}]
    } else {
        set group [expr {[$region getName] eq "west_logic" ? "west" : "slice"}]
    }
    dict lappend groups $group $iterm
}
puts "clk registers: [llength [dict get $groups west]] west, [llength [dict get $groups slice]] in the spine"

# Lay a trunk of clock buffers along the middle of the spine, from the west logic to
# the last engine column, at most 80 um apart. The engines have their clock pins on
# the spine edges, so that each column's pair is one buffer away from the trunk.
flow_step "laying the spine trunk"
proc place_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    $inst setLocation [expr {$x - [$::buffer_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc drive {driver name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$driver getFirstOutput] connect $net
    return $net
}
set trunk_start [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set trunk_end [tcl::mathfunc::max {*}[dict keys $columns]]
set spacing [dbu 80.0]
set stations [expr {int(ceil(double($trunk_end - $trunk_start) / $spacing)) + 1}]
set step [expr {($trunk_end - $trunk_start) / ($stations - 1)}]
set trunk_nets {}
set input $clock_net
for {set index 0} {$index < $stations} {incr index} {
    set x [expr {$trunk_start + $index * $step}]
    set buffer [place_buffer clkbuf_trunk_$index $x $spine_y]
    [$buffer findITerm A] connect $input
    set input [drive $buffer clknet_trunk_$index]
    lappend trunk_nets [list $x $input]
}
puts [format "trunk: %d buffers, %.1f um apart" $stations [um $step]]

# Tap the trunk at the station nearest a point
proc trunk_tap {x} {
    set best ""
    foreach station $::trunk_nets {
        lassign $station station_x net
        if {$best eq "" || abs($station_x - $x) < $best_distance} {
            set best $net
            set best_distance [expr {abs($station_x - $x)}]
        }
    }
    return $best
}

# Give each register group a root buffer on the trunk
set branch_buffers {}
dict for {group iterms} $groups {
    set x [expr {$group eq "west" ? $trunk_start : $slice_x}]
    set root [place_buffer clkbuf_$group $x $spine_y]
    [$root findITerm A] connect [trunk_tap $x]
    set net [drive $root clknet_$group]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    dict set branch_buffers $group $root
}

# Give each engine column a buffer in the spine that drives its two clock pins
dict for {x iterms} $columns {
    set column [lsearch [lsort -integer [dict keys $columns]] $x]
    set buffer [place_buffer clkbuf_column_$column $x $spine_y]
    [$buffer findITerm A] connect [trunk_tap $x]
    set net [drive $buffer clknet_column_$column]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    dict set branch_buffers column_$column $buffer
}
detailed_placement

# Build the register trees below the group roots, and the control clock's own tree
flow_step "building the register trees"
clock_tree_synthesis -clk_nets {clknet_west clknet_slice ctl_clk} -root_buf $clock_buffer -tree_buf $clock_buffer \
    -buf_list [list $clock_buffer] -max_skew 25 -apply_ndr none
set ctl_net [[$block findBTerm ctl_clk] getNet]
set ctl_root ""
foreach iterm [$ctl_net getITerms] {
    if {[$iterm isInputSignal]} {
        set ctl_root [$iterm getInst]
        break
    }
}
if {$ctl_root eq ""} { error "ctl_clk has no tree" }
dict set branch_buffers ctl $ctl_root

# Time against the built trees
set ::clock_tree_built 1
flow_read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival of the registers below a branch root, or the arrival at the
# engines' internal registers for a column
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((?:clk|ctl_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    return [expr {($early + $late) / 2}]
}
proc branch_arrival {branch corner} {
    set root [dict get $::branch_buffers $branch]
    if {[string match column_* $branch]} {
        set pins {}
        foreach iterm [[[$root getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/clk }
        }
        set total 0.0
        foreach pin $pins { set total [expr {$total + [arrival $pin $corner]}] }
        return [expr {$total / [llength $pins] + $::insertion($corner)}]
    }
    set sinks [registers_below [[$root getFirstOutput] getNet]]
    set total 0.0
    foreach pin $sinks { set total [expr {$total + [arrival $pin $corner]}] }
    return [expr {$total / [llength $sinks]}]
}
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend pins {*}[registers_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}
proc report_branches {corner} {
    set line "corner $corner:"
    foreach branch [dict keys $::branch_buffers] {
        append line [format " %s %.1f" $branch [branch_arrival $branch $corner]]
    }
    puts $line
}
report_branches ss
report_branches ff

# Balance the branches at the slow corner: delay each one ahead of its root until
# it lies within half a stage of the latest. The engine columns count with their
# internal insertion, so that their registers run in step with the top's, and the
# control clock is held to the core clock, since their rising edges are aligned.
flow_step "balancing the branches"
set target 0.0
dict for {branch root} $branch_buffers {
    set target [expr {max($target, [branch_arrival $branch ss])}]
}
puts [format "latest branch at ss: %.1f ps" $target]

# Give a branch a lead over the latest one, in ps, where its paths call for it. The
# west logic took 15 ps while the engines' views put their outputs up to 867 ps after
# the clock pin (runs r11); the measured views put them near 450 ps, and the west
# logic launches the page link, so it now takes none.
set branch_lead {}
set padding 0
dict for {branch root} $branch_buffers {
    set count 0
    set want $target
    if {[dict exists $branch_lead $branch]} { set want [expr {$target + [dict get $branch_lead $branch]}] }
    while {1} {
        set late [expr {$want - [branch_arrival $branch ss]}]
        if {$late < 8.0} break
        set input [[$root findITerm A] getNet]
        lassign [$root getLocation] x y
        insert_buffer -buffer_cell $clock_buffer -load_pins [list [$root getName]/A] -buffer_name clkbuf_delay_$branch \
            -net_name clknet_delay_$branch -location [list [um $x] [um $y]]
        estimate_parasitics -placement
        incr count
        incr padding
        if {$count > 40} { error "branch $branch does not come up to $want ps" }
    }
    puts [format "  %-10s %2d delay buffers, %.1f ps" $branch $count [branch_arrival $branch ss]]
}
puts "delay buffers: $padding"
detailed_placement
estimate_parasitics -placement
report_branches ss
report_branches ff

# Report the trees, the engines' internal insertion counted in
flow_step "timing against the trees"
foreach corner {ss ff} {
    puts [format "corner %s: clk registers' mean arrival %.1f ps, ctl_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival ctl_clk $corner]]
}
report_clock_skew -setup -corner ss -digits 1 -include_internal_latency
report_clock_skew -hold -corner ff -digits 1 -include_internal_latency
report_clock_latency -clock clk -corner ss -digits 1 -include_internal_latency
report_clock_latency -clock ctl_clk -corner ss -digits 1
proc report_slacks {stage} {
    foreach corner {ss ff} {
        puts [format "%s, corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
report_slacks "clock trees"

# Repair setup at the slow corner
flow_step "repairing setup"
repair_timing -setup -setup_margin 10

# Repair hold at the fast corner. The margin covers the gap between estimated and
# extracted wires.
flow_step "repairing hold"
repair_timing -hold -hold_margin 12

# Repair slew and load, then hold again where the larger cells gave some back
flow_step "repairing slew and load"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 12
report_check_types -max_slew -max_capacitance -violators

# Legalize
flow_step "detailed placement"
detailed_placement
check_placement -verbose
global_connect
flow_check_grid -dont_require_terminals

# Timing after the trees
flow_step "timing"
estimate_parasitics -placement
top_check_setup
report_design_area
report_cell_usage > $reports/cells.txt
report_clock_skew -setup -corner ss -digits 1 -include_internal_latency
report_clock_skew -hold -corner ff -digits 1 -include_internal_latency
report_branches ss
report_branches ff
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.txt
report_slacks "after repair"

flow_save cts
