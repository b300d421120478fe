# Level timing for the view comparison

source [file dirname [info script]]/../flow/lib.tcl

set platform [flow_env PLATFORM_DIR]
set design [flow_env COMPARE_DESIGN]
set corner [flow_env COMPARE_CORNER]
set mode [flow_env COMPARE_MODE]
set def_file [flow_env COMPARE_DEF]
set spef [flow_env COMPARE_SPEF]
set sdc_source [flow_env COMPARE_SDC]
set work_dir [flow_env COMPARE_WORK]
set plan_file [flow_env COMPARE_PLAN]
set results_file [flow_env COMPARE_RESULTS]
set_thread_count [flow_env COMPARE_THREADS 1]
set started [clock milliseconds]

if {$design ni {xpress_engine xpress_top}} { error "compare: COMPARE_DESIGN is xpress_engine or xpress_top, not $design" }
if {$corner ni {SS TT FF}} { error "compare: COMPARE_CORNER is SS, TT or FF, not $corner" }
if {$mode ni {func shift free}} { error "compare: COMPARE_MODE is func, shift or free, not $mode" }

source $plan_file
set results [open $results_file.part w]

proc result {args} {
    puts $::results [join $args "\t"]
}

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the kit's layers and cells, the level's macros and its layout
flow_step "reading $design at $corner"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$master.lef
}
if {$design eq "xpress_top"} { read_lef [flow_env COMPARE_ENGINE_LEF] }

foreach vt {RVT LVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$issue.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
}
if {$design eq "xpress_top"} { read_liberty [flow_env COMPARE_ENGINE_LIB] }
read_def $def_file

# Read the mode's constraints behind the built tree, without their driving cells. In
# mode free scan enable is left switching, as the views are written.
set handle [open $sdc_source]
set kept {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
close $handle
set sdc $work_dir/$design.$mode.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
set ::flow_scan_free [expr {$mode eq "free"}]
flow_step "reading $sdc_source (mode $mode)"
flow_read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the clocks and their sources
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports {}
foreach name $clock_names {
    set clock [get_clocks $name]
    set period [get_property $clock period]
    set waveform [$clock waveform]
    dict set periods $name $period
    dict set rise_times $name [sta::time_sta_ui [lindex $waveform 0]]
    dict set fall_times $name [sta::time_sta_ui [lindex $waveform 1]]
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $source] $name
    }
    result clock $name $period [dict get $rise_times $name]
}

# Rising-edge relations between two clocks, setup and hold, over their common period
proc relations {launch capture} {
    set launch_period [dict get $::periods $launch]
    set capture_period [dict get $::periods $capture]
    set common [expr {max($launch_period, $capture_period)}]
    while {abs($common / $launch_period - round($common / $launch_period)) > 1e-6
           || abs($common / $capture_period - round($common / $capture_period)) > 1e-6} {
        set common [expr {$common + max($launch_period, $capture_period)}]
    }
    set setup Inf
    set hold -Inf
    for {set launch_edge [dict get $::rise_times $launch]} {$launch_edge < $common} {set launch_edge [expr {$launch_edge + $launch_period}]} {
        for {set capture_edge [expr {[dict get $::rise_times $capture] - $capture_period}]} \
            {$capture_edge <= $launch_edge + $common} {set capture_edge [expr {$capture_edge + $capture_period}]} {
            set gap [expr {$capture_edge - $launch_edge}]
            if {$gap > 1e-6 && $gap < $setup} { set setup $gap }
            if {$gap <= 1e-6 && $gap > $hold} { set hold $gap }
        }
    }
    list $setup $hold
}

# Find each port's own clock, and every clock of its constrained paths, with the
# constraints' own port delays still in place
flow_step "finding the clocks of each port"
set port_clocks [dict create]
set own_clocks [dict create]
set block [ord::get_db_block]
foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_ports $name]} {
        result port $name clock [dict get $clock_ports $name] [dict get $clock_ports $name]
        continue
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay min_max]
        set own [lsort -unique [lmap end $ends { get_name [get_property $end startpoint_clock] }]]
    } else {
        set ends [find_timing_paths -to $port -path_delay min_max]
        set own [lsort -unique [lmap end $ends { get_name [get_property $end endpoint_clock] }]]
    }
    if {[llength $own] > 1} { error "compare: port $name has paths from its own delays on clocks $own" }
    set found {}
    if {[llength $own] && [llength $clock_names] == 1} {
        set found $own
    } elseif {[llength $own]} {
        foreach clock $clock_names {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min_max]
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min_max]
            }
            if {[llength $ends]} { lappend found $clock }
        }
    }
    dict set own_clocks $name [lindex $own 0]
    dict set port_clocks $name $found
    result port $name $direction [expr {[llength $own] ? [lindex $own 0] : "-"}] {*}$found
}
puts "ports: [dict size $own_clocks] data ports, clocks [join $clock_names {, }] ([elapsed])"

# Take each output's nominal load from the constraints as written
write_sdc -digits 6 $work_dir/$design.$mode.written.sdc
set nominal_loads [dict create]
set handle [open $work_dir/$design.$mode.written.sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load names]
        || [regexp {^set_load -pin_load (\S+) \[get_ports ([^\s\{\}\[\]]+)\]$} $line -> load names]} {
        foreach name $names { dict set nominal_loads $name $load }
    }
}
close $handle

# Time the arcs as a view states them: propagated clocks without uncertainty, and
# every port delay 0 against its own clock's edge at the port. A port's delays are
# replaced on the same clock, the one change that the port-budget procedures allow to
# a delay with a reference pin.
foreach launch $clock_names {
    set_clock_uncertainty 0 [get_clocks $launch]
    foreach capture $clock_names {
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] 0
    }
}
dict for {name own} $own_clocks {
    if {$own eq ""} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [get_clocks $own] $port
    } else {
        set_output_delay 0 -clock [get_clocks $own] $port
    }
}
foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_name $port]]} { set_input_transition $plan_input_transition $port }
}
foreach port [all_outputs] {
    set name [get_name $port]
    if {![dict exists $nominal_loads $name]} { error "compare: the constraints set no load on output $name" }
}

# Read the parasitics after every load, since the timer keeps a net's reduced wires from
# the load it had when they were read
flow_step "reading $spef"
read_spef $spef
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "compare: no parasitic annotation report" }
    return $count
}
set unannotated_start [unannotated]
puts "unannotated drivers: $unannotated_start"

# Sinks of each clock: the level's flops, the clock pins of macros that the timer counts
# as registers, and those of other macros
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
}
array set sink_list {}
set registers {}
foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [$pin instance] ref_name] in $blocks ? "macro_register" : "flop"}]
    foreach clock [get_property $pin clocks] { lappend sink_list([get_name $clock],$kind) $pin }
    lappend registers [get_full_name $pin]
}
set registers [lsort $registers]
foreach master $blocks {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin] || [lsearch -sorted $registers [get_full_name $pin]] >= 0} continue
            foreach clock [get_property $pin clocks] { lappend sink_list([get_name $clock],macro_other) $pin }
        }
    }
}
proc sink_pins {clock kind} {
    if {![info exists ::sink_list($clock,$kind)]} { return {} }
    return $::sink_list($clock,$kind)
}

foreach clock $clock_names {
    foreach kind {flop macro_register macro_other} {
        set pins [sink_pins $clock $kind]
        result sinks $clock $kind [llength $pins]
        puts "clock $clock: [llength $pins] clock pins of kind $kind"
    }
}

# Earliest and latest arrival of a rise and a fall at the pins, from each edge at the port
proc sink_arrivals {clock pins} {
    set rise [dict get $::rise_times $clock]
    set fall [dict get $::fall_times $clock]
    set values {}
    foreach {property edge} [list arrival_min_rise $rise arrival_min_fall $fall arrival_max_rise $rise arrival_max_fall $fall] {
        set side [string range $property 8 10]
        set best ""
        foreach pin $pins {
            set value [get_property $pin $property]
            if {$value eq "INF" || $value eq "-INF"} continue
            if {$best eq "" || ($side eq "min" ? $value < $best : $value > $best)} { set best $value }
        }
        lappend values [expr {$best eq "" ? "-" : $best - $edge}]
    }
    return $values
}

# The flops together, and each macro clock pin alone with its slew, since a macro's
# view may add a clock tree path of its own
proc record_tree {transition} {
    foreach clock $::clock_names {
        result tree $clock $transition flop {*}[sink_arrivals $clock [sink_pins $clock flop]]
        foreach kind {macro_register macro_other} {
            foreach pin [sink_pins $clock $kind] {
                set slews [lmap property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} { get_property $pin $property }]
                result macro $clock $transition $kind [get_full_name $pin] [get_property [$pin instance] ref_name] \
                    [get_property $pin lib_pin_name] {*}[sink_arrivals $clock [list $pin]] {*}$slews
            }
        }
    }
}

# The values of an output against one launching clock: the latest and earliest
# arrival, and the slew, of a rise and a fall at the port
proc output_values {name clock {by_path 0}} {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set values {}
    if {!$by_path && [llength [dict get $::port_clocks $name]] == 1} {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            lappend values [get_property $pin $property]
        }
    } else {
        foreach {side edge} {max rise max fall min rise min fall} {
            set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
            lappend values [expr {[llength $ends] ? [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] : "-"}]
        }
    }
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [get_property $port $property]
    }
    return $values
}

# The setup and hold of an input against one capturing clock, for a rise and a fall
# at the port. With the port's delay 0 on its own clock, setup is the relation less
# the setup slack, and hold the hold relation less the hold slack.
proc input_values {name clock {by_path 0}} {
    set port [get_ports $name]
    set own [dict get $::own_clocks $name]
    lassign [relations $own $clock] setup_relation hold_relation
    set values {}
    if {!$by_path && [llength [dict get $::port_clocks $name]] == 1} {
        foreach {property relation} [list slack_max_rise $setup_relation slack_max_fall $setup_relation \
                                         slack_min_rise $hold_relation slack_min_fall $hold_relation] {
            set slack [get_property $port $property]
            lappend values [expr {$slack eq "INF" || $slack eq "-INF" ? "-" : $relation - $slack}]
        }
    } else {
        foreach {side edge relation} [list max rise $setup_relation max fall $setup_relation \
                                          min rise $hold_relation min fall $hold_relation] {
            set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
            lappend values [expr {[llength $ends] ? $relation - [get_property [lindex $ends 0] slack] : "-"}]
        }
    }
    return $values
}

# Read a few single-clock ports both ways, so that the path reading used for ports of
# several clocks is known to agree with the properties
proc cross_check {direction} {
    set worst 0.0
    set count 0
    dict for {name clocks} $::port_clocks {
        if {[llength $clocks] != 1 || $count >= 6} continue
        if {[get_property [get_ports $name] direction] ne $direction} continue
        set reading [expr {$direction eq "input" ? "input_values" : "output_values"}]
        set by_property [$reading $name $clocks]
        set by_path [$reading $name $clocks 1]
        foreach a [lrange $by_property 0 3] b [lrange $by_path 0 3] {
            if {$a eq "-" && $b eq "-"} continue
            if {$a eq "-" || $b eq "-"} { error "compare: port $name reads $by_property by property and $by_path by path" }
            set worst [expr {max($worst, abs($a - $b))}]
        }
        incr count
    }
    result crosscheck $direction $count $worst
    puts [format "path and property readings of %d %ss agree within %.4f ps" $count $direction $worst]
    if {$worst > 0.01} { error "compare: path and property readings differ by $worst ps" }
}

proc set_clock_transition {transition} {
    dict for {name clock} $::clock_ports { set_input_transition $transition [get_ports $name] }
}

# Checks at the inputs, with the constraints' own derates. The parent derates a block's
# delays like those of any cell, but not its setup and hold checks, so these must
# carry the derates of the level's paths themselves.
if {[flow_env COMPARE_CHECK_DERATES level] eq "none"} {
    unset_timing_derate
    puts "setup and hold timed without derates"
}
set all_transitions [lsort -real [concat $plan_clock_transitions $plan_light_transitions]]
set_clock_transition [lindex $all_transitions 0]
cross_check input
foreach transition $all_transitions {
    flow_step "inputs at clock transition $transition ps ([elapsed])"
    set_clock_transition $transition
    set full [expr {$transition in $plan_clock_transitions}]
    dict for {name entry} $plan_inputs {
        set port [get_ports $name]
        set points [expr {$full ? [dict get $entry transitions] : [list $plan_input_transition]}]
        foreach data $points {
            set_input_transition $data $port
            foreach clock [dict get $port_clocks $name] {
                result input $name $clock $transition $data {*}[input_values $name $clock]
            }
        }
        set_input_transition $plan_input_transition $port
    }
}

# Delays and clock arrivals without derates
unset_timing_derate
set_clock_transition [lindex $all_transitions 0]
cross_check output

# Group the outputs whose loads can vary together: a port's load moves the timing of
# every port that its driver's net reaches through other loads, so such ports go into
# separate batches.
flow_step "grouping the outputs by shared nets"
set reaches [dict create]
dict for {name entry} $plan_outputs {
    set net [[$block findBTerm $name] getNet]
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set others {}
    foreach driver $drivers {
        foreach end [get_fanout -from $driver -flat -endpoints_only] {
            set end_name [get_full_name $end]
            if {$end_name ne $name && [dict exists $plan_outputs $end_name]} { lappend others $end_name }
        }
    }
    dict set reaches $name [lsort -unique $others]
}
set batches {}
set shared 0
dict for {name entry} $plan_outputs {
    set placed 0
    for {set index 0} {$index < [llength $batches]} {incr index} {
        set clash 0
        foreach other [lindex $batches $index] {
            if {$other in [dict get $reaches $name] || $name in [dict get $reaches $other]} { set clash 1; break }
        }
        if {!$clash} {
            lset batches $index [concat [lindex $batches $index] [list $name]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend batches [list $name] }
    if {[llength [dict get $reaches $name]]} { incr shared }
}
puts "outputs: [dict size $plan_outputs], $shared of them reach other outputs; [llength $batches] batches of [join [lmap batch $batches { llength $batch }] {, }]"
result batches [llength $batches] $shared

# Load points of each output, its nominal load among them
set load_points [dict create]
dict for {name entry} $plan_outputs {
    dict set load_points $name [lsort -real -unique [concat [dict get $entry loads] [dict get $nominal_loads $name]]]
}

# Read a batch's nets again after their loads change, for the reason above
proc read_nets {names} {
    foreach file [lsort -unique [lmap name $names { dict get $::plan_outputs $name spef }]] { read_spef $file }
}

foreach transition $all_transitions {
    flow_step "outputs at clock transition $transition ps ([elapsed])"
    set_clock_transition $transition
    record_tree $transition

    # Every output at its nominal load
    dict for {name entry} $plan_outputs {
        foreach clock [dict get $port_clocks $name] {
            result nominal $name $clock $transition [dict get $nominal_loads $name] {*}[output_values $name $clock]
        }
    }
    if {$transition ni $plan_clock_transitions} continue

    # Outputs in batches, each port through its own load points while the ports that it
    # reaches, or that reach it, stay at their nominal loads
    foreach batch $batches {
        set steps [tcl::mathfunc::max {*}[lmap name $batch { llength [dict get $load_points $name] }]]
        for {set step 0} {$step < $steps} {incr step} {
            set moved {}
            foreach name $batch {
                set loads [dict get $load_points $name]
                if {$step >= [llength $loads]} continue
                set_load [lindex $loads $step] [get_ports $name]
                lappend moved $name
            }
            read_nets $batch
            foreach name $moved {
                foreach clock [dict get $port_clocks $name] {
                    result output $name $clock $transition [lindex [dict get $load_points $name] $step] \
                        {*}[output_values $name $clock]
                }
            }
            foreach name $batch { set_load [dict get $nominal_loads $name] [get_ports $name] }
        }
        read_nets $batch
    }
}

# Combinational arcs, at the lowest clock transition: the path delay from the input to
# the output, the input at each of its transitions and the output at each of its loads
set_clock_transition [lindex $all_transitions 0]
foreach arc $plan_combinational {
    lassign $arc from to transitions loads
    set from_port [get_ports $from]
    set to_port [get_ports $to]
    foreach load [lsort -real -unique [concat $loads [dict get $nominal_loads $to]]] {
        set_load $load $to_port
        read_nets [list $to]
        foreach data $transitions {
            set_input_transition $data $from_port
            set values {}
            foreach {side edge} {max rise max fall min rise min fall} {
                set ends [find_timing_paths -from $from_port -${edge}_to $to_port -path_delay $side -unconstrained]
                lappend values [expr {[llength $ends] ? [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] : "-"}]
            }
            result combinational $from $to $data $load {*}$values
        }
    }
    set_input_transition $plan_input_transition $from_port
    set_load [dict get $nominal_loads $to] $to_port
    read_nets [list $to]
}

# Stop if the sweep lost any annotation
set unannotated_end [unannotated]
if {$unannotated_end != $unannotated_start} {
    error "compare: $unannotated_end unannotated drivers after the sweep, $unannotated_start before"
}
result done [elapsed]
close $results
file rename -force $results_file.part $results_file
puts "COMPARE TIMING DONE ([elapsed])"
