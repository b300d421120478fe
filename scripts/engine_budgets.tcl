# Engine port budgets from the top's paths

set budget_table [flat_env FLAT_BUDGETS]
set budget_started [clock seconds]

# Clock arrival at a register's clock pin, early and late
proc clock_range {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        flat_fail "no clk arrival at [get_full_name $pin] at $corner"
    }
    list $early $late
}

# Mean clock arrival over the rising-edge registers, midway between early and late,
# leaving out macros and clock gates as the port budgets' own mean does
proc register_mean {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        lassign [clock_range $pin $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {!$count} { flat_fail "no registers to take a mean over" }
    list [expr {$sum / $count}] $count
}

# Clock pin of the register that drives a startpoint
proc launch_clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[sta::is_clock $candidate]} { return $candidate }
    }
    flat_fail "no clock pin at the startpoint [get_full_name $pin]"
}

# Worst path through a port at one corner, split where it crosses the engine's edge.
# The boundary arrival is taken at the engine's first cell behind an input, or at its
# last cell ahead of an output, since a block's pin is no node of the timing graph.
# The engine's hold buffers on the path are summed apart.
proc port_path {through side corner inside direction} {
    set ends [find_timing_paths -through $through -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return {} }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    # Read the path through its own methods, since the property objects of its points
    # were seen to go stale within a session.
    set points {}
    foreach point [$worst points] {
        lappend points [get_full_name [$point pin]] [sta::time_sta_ui [$point arrival]]
    }
    set boundary ""
    set hold 0.0
    set index 0
    set previous ""
    foreach {name arrival} $points {
        if {[{*}$inside $name $index]} {
            if {$boundary eq "" || $direction eq "output"} { set boundary $arrival }
            if {[regexp {(^|/)hold\d+/Y$} $name]} { set hold [expr {$hold + $arrival - $previous}] }
        }
        set previous $arrival
        incr index
    }
    if {$boundary eq ""} { flat_fail "no path point of [get_full_name $through] lies at the engine's edge" }
    set start [$worst startpoint]
    if {[get_property $start is_port]} {
        set launch -
    } else {
        lassign [clock_range [launch_clock_pin $start] $corner] early late
        set launch [expr {$side eq "min" ? $early : $late}]
    }
    dict create slack [sta::time_sta_ui [$worst slack]] start [get_full_name $start] \
        end [get_full_name [$worst endpoint]] launch $launch first [lindex $points 1] \
        boundary $boundary arrival [lindex $points end] hold $hold \
        capture [sta::time_sta_ui [expr {[$worst target_clk_arrival] - [$worst target_clk_time]}]] \
        margin [sta::time_sta_ui [$worst margin]] crpr [sta::time_sta_ui [$worst crpr]]
}

proc table_line {handle fields} {
    puts $handle [join [lmap field $fields {
        expr {[string is integer -strict $field] || ![string is double -strict $field] ? $field : [format %.2f $field]}
    }] "\t"]
}

proc flat_inside {engine name index} { string match $engine/* $name }
proc own_inside {ports name index} {
    if {$index == 0} { return 0 }
    expr {[lsearch -exact $ports $name] < 0}
}

set handle [open $budget_table w]
puts $handle "# Engine port paths; written by scripts/engine_budgets.tcl ($step, mode [flat_env FLAT_MODE])"
table_line $handle {engine port direction side corner mean registers slack start end launch first boundary arrival hold capture margin crpr}

# Measure every engine port of the flat design
if {$step eq "budgets"} {
    if {[info exists reference_faults]} { flat_fail [join $reference_faults "; "] }
    set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
    set scan_enable_pins {}
    foreach engine $engines {
        set own [lsearch -all -inline -glob [lmap pin $registers { get_full_name $pin }] $engine/*]
        foreach corner {ss ff} {
            lassign [register_mean [get_pins $own] $corner] engine_mean($corner) count
        }
        puts [format "%s: %d registers, mean clock arrival %.1f ps at ss, %.1f ps at ff" \
            $engine $count $engine_mean(ss) $engine_mean(ff)]
        set ports [lsort -dictionary [lmap pin [get_pins $engine/*] { get_full_name $pin }]]
        set measured 0
        foreach name $ports {
            set port [lindex [split $name /] end]
            if {$port in {clk scan_en}} continue
            set pin [get_pins $name]
            set direction [get_property $pin direction]
            foreach {side corner} {min ff max ss} {
                set path [port_path $pin $side $corner [list flat_inside $engine] $direction]
                if {![dict size $path]} {
                    table_line $handle [list $engine $port $direction $side $corner $engine_mean($corner) $count none]
                    continue
                }
                table_line $handle [list $engine $port $direction $side $corner $engine_mean($corner) $count {*}[dict values $path]]
                incr measured
            }
        }
        lappend scan_enable_pins $engine [get_pins $engine/scan_en] $count [array get engine_mean]
        puts "$engine: $measured port paths"
    }

    # Let scan enable switch, as the flow's hold repair does, and measure it alone
    unset_case_analysis [get_ports scan_en]
    foreach {engine pin count means} $scan_enable_pins {
        array set engine_mean $means
        foreach {side corner} {min ff max ss} {
            set path [port_path $pin $side $corner [list flat_inside $engine] input]
            if {![dict size $path]} { flat_fail "no path through $engine/scan_en with scan enable switching" }
            table_line $handle [list $engine scan_en input $side $corner $engine_mean($corner) $count {*}[dict values $path]]
        }
    }
}

# Measure the engine alone against its own constraints, once as written and once with
# every port delay at zero from the reference register
if {$step eq "budgets_engine"} {
    set sdc_mean(ss) [mean_clock_arrival clk ss]
    set sdc_mean(ff) [mean_clock_arrival clk ff]
    set registers [all_registers -rise_clock clk -edge_triggered -clock_pins]
    foreach corner {ss ff} {
        lassign [register_mean $registers $corner] engine_mean($corner) count
        puts [format "engine alone at %s: %d registers, mean %.1f ps, the constraints' mean %.1f ps" \
            $corner $count $engine_mean($corner) $sdc_mean($corner)]
        if {abs($engine_mean($corner) - $sdc_mean($corner)) > 0.1} {
            flat_fail "the register mean at $corner is $engine_mean($corner) ps, the constraints' $sdc_mean($corner) ps"
        }
    }
    set inputs [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
    set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
    set ports [concat $inputs $outputs]
    set outside [at_mean_arrival clk]
    set held [expr {[flat_env FLAT_MODE] eq "shift" ? 1 : 0}]
    foreach delays {written zero} {
        if {$delays eq "zero"} {
            set data_inputs [get_ports [lsearch -all -inline -not -exact $inputs clk]]
            set_input_delay {*}$outside -min 0 $data_inputs
            set_input_delay {*}$outside -max 0 $data_inputs
            set_output_delay {*}$outside -min 0 [get_ports $outputs]
            set_output_delay {*}$outside -max 0 [get_ports $outputs]
        }
        foreach scan_enable {held switching} {
            if {$scan_enable eq "switching"} {
                unset_case_analysis [get_ports scan_en]
                set names scan_en
            } else {
                set names [lsearch -all -inline -not -regexp $ports {^(clk|scan_en)$}]
            }
            foreach name $names {
                set direction [expr {$name in $inputs ? "input" : "output"}]
                foreach {side corner} {min ff max ss} {
                    set path [port_path [get_ports $name] $side $corner [list own_inside $ports] $direction]
                    if {![dict size $path]} {
                        table_line $handle [list $delays $name $direction $side $corner $engine_mean($corner) $count none]
                        continue
                    }
                    table_line $handle [list $delays $name $direction $side $corner $engine_mean($corner) $count {*}[dict values $path]]
                }
            }
            if {$scan_enable eq "switching"} { set_case_analysis $held [get_ports scan_en] }
        }
    }
}

close $handle
puts "wrote $budget_table, [expr {[clock seconds] - $budget_started}] s"
