# Flat timing across the hierarchy

proc flat_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "flat timing: $name is not set" }
    return $default
}

proc flat_fail {text} {
    puts "FLAT TIMING FAIL: $text"
    exit 1
}

proc flat_need {path what} {
    if {![file exists $path]} { flat_fail "$what $path is missing" }
    return $path
}

set platform [flat_env PLATFORM_DIR]
set step [flat_env FLAT_STEP time]
set_thread_count [flat_env FLAT_THREADS 4]
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}

# Read the cells of one corner
proc read_corner {corner tag} {
    foreach vt {RVT LVT SLVT} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# Read the SRAMs' typical view, which serves every corner
proc read_srams {corners} {
    foreach corner $corners {
        foreach master $::sram_masters {
            read_liberty -corner $corner $::platform/lib/NLDM/$master.lib
        }
    }
}

# Clock arrival at a register's clock pin, midway between early and late
proc clock_at {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        flat_fail "no $clock arrival at $pin at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# Extract a block's routed database. FLAT_COUPLING=bound first fills, in memory, the M6
# tracks that the levels share with grounded wires: at an engine every track reserved for
# the top's links, and at the top every track that an engine keeps for its own wires.
# Without it, the engine is extracted with its reserved tracks empty.
if {$step eq "extract"} {
    set database [flat_need [flat_env FLAT_DB] "database"]
    set spef [flat_env FLAT_SPEF]
    set coupling [flat_env FLAT_COUPLING none]
    if {$coupling ni {none bound}} { flat_fail "FLAT_COUPLING is none or bound, not $coupling" }
    puts "extracting $database"
    read_db $database
    if {$coupling eq "bound"} {
        source [file join [file dirname [info script]] .. flow xpress_engine track_fill.tcl]
        set block [ord::get_db_block]
        if {[$block getName] eq "xpress_engine"} {
            puts "M6 coupling bound: [fill_reserved_tracks $block] grounded wires on the reserved tracks"
        } else {
            puts "M6 coupling bound: [fill_engine_tracks $block] grounded wires on the engines' own tracks"
        }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "wrote $spef"
    exit 0
}

# Find the reference register of the port budgets in the top's own timing, with the
# engines as their timing views, as sign-off times it: the register of each clock whose
# clock arrives nearest the mean over the top's registers at both corners
if {$step eq "reference"} {
    set database [flat_need [flat_env FLAT_DB] "top database"]
    set views [flat_env FLAT_ENGINE_VIEWS]
    set top_sdc [flat_need [flat_env FLAT_TOP_SDC] "top constraints"]
    set output [flat_env FLAT_REFERENCE]
    define_corners ss ff
    foreach corner {ss ff} {
        read_corner $corner [string toupper $corner]
        read_liberty -corner $corner [flat_need $views/xpress_engine_$corner.lib "engine view ($corner)"]
        set spef($corner) [flat_need [flat_env FLAT_TOP_SPEF_[string toupper $corner]] "top parasitics ($corner)"]
    }
    read_db $database
    foreach corner {ss ff} { read_spef -corner $corner $spef($corner) }
    set ::clock_tree_built 1
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]
    set lines {}
    foreach clock {clk ctl_clk} {
        set words [at_mean_arrival $clock]
        if {[lsearch $words -reference_pin] < 0} { flat_fail "no reference register for $clock: its clock is not propagated" }
        set pin [get_full_name [lindex $words end]]
        set line [list $clock $pin]
        foreach corner {ss ff} {
            lappend line $corner [format %.2f [mean_clock_arrival $clock $corner]] [format %.2f [clock_at $pin $clock $corner]]
        }
        puts [format "reference for %s: %s, mean and own arrival %s %s / %s, %s %s / %s ps" $clock $pin {*}[lrange $line 2 end]]
        lappend lines $line
    }
    set handle [open $output w]
    puts $handle "# Reference registers of the port budgets in the top's own timing; written by scripts/flat_timing.tcl"
    foreach line $lines { puts $handle $line }
    close $handle
    puts "wrote $output"
    exit 0
}

# Time the engine alone against its own constraints, for the engines' port budgets
if {$step eq "budgets_engine"} {
    set database [flat_need [flat_env FLAT_DB] "engine database"]
    set engine_sdc [flat_need [flat_env FLAT_ENGINE_SDC] "engine constraints"]
    define_corners ss ff
    read_corner ss SS
    read_corner ff FF
    read_srams {ss ff}
    read_db $database
    foreach corner {ss ff} {
        read_spef -corner $corner [flat_need [flat_env FLAT_ENGINE_SPEF_[string toupper $corner]] "engine parasitics ($corner)"]
    }
    set ::clock_tree_built 1
    read_sdc $engine_sdc
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] engine_budgets.tcl]
    exit 0
}

# Time the top with every engine flat, in one mode at the slow and the fast corner
set mode [flat_env FLAT_MODE]
set top_netlist [flat_need [flat_env FLAT_TOP_NETLIST] "top netlist"]
set engine_netlist [flat_need [flat_env FLAT_ENGINE_NETLIST] "engine netlist"]
set top_sdc [flat_need [flat_env FLAT_TOP_SDC] "top constraints"]
set engine_spef(ss) [flat_need [flat_env FLAT_ENGINE_SPEF_SS] "engine parasitics (ss)"]
set engine_spef(ff) [flat_need [flat_env FLAT_ENGINE_SPEF_FF] "engine parasitics (ff)"]
set top_spef(ss) [flat_need [flat_env FLAT_TOP_SPEF_SS] "top parasitics (ss)"]
set top_spef(ff) [flat_need [flat_env FLAT_TOP_SPEF_FF] "top parasitics (ff)"]
set report_dir [flat_env FLAT_REPORTS]
file mkdir $report_dir
set started [clock seconds]

# Read the corners
puts "mode $mode: reading the slow and the fast corner"
define_corners ss ff
read_corner ss SS
read_corner ff FF
read_srams {ss ff}

# Link the top with the engines' netlists
puts "reading $engine_netlist and $top_netlist"
read_verilog $engine_netlist
read_verilog $top_netlist
link_design xpress_top

set engines [lsort [lmap cell [get_cells -filter "ref_name == xpress_engine" *] { get_full_name $cell }]]
if {[llength $engines] != 8} { flat_fail "the top holds [llength $engines] engines, not 8" }
puts "engines: [join $engines {, }]"

# Annotate each engine copy with the engine's parasitics, and the top with its own
foreach corner {ss ff} {
    foreach engine $engines {
        read_spef -corner $corner -path $engine $engine_spef($corner)
    }
    read_spef -corner $corner $top_spef($corner)
}
puts "parasitics: engines from $engine_spef(ss) and $engine_spef(ff)"
puts "parasitics: top from $top_spef(ss) and $top_spef(ff)"

# Count the driven nets that no SPEF covers. A driver with no load, such as an unused
# input port or SRAM output bit, has no wire and is left out.
proc has_loads {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { return 1 }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    expr {[llength $loads] > 0}
}

set annotation [file join $report_dir annotation_$mode.txt]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set handle [open $annotation w]
puts $handle $text
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} { flat_fail "no annotation report (see $annotation)" }
set unannotated {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[has_loads $name]} { lappend unannotated $name }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial
puts "drivers without parasitics: $listed, partly annotated: $partial, of these with a load: [llength $unannotated] (report $annotation)"
foreach name [lrange $unannotated 0 9] { puts "  no parasitics: $name" }

# Read the mode's constraints, with the port budgets counted from the reference register
# of the top's own timing. Flat, the SDC's mean clock arrival would take in the engines'
# registers as well, so that a budget would mean something else than at sign-off.
set reference [flat_need [flat_env FLAT_REFERENCE] "reference registers"]
set handle [open $reference]
set references {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 8} { flat_fail "unreadable line in $reference: $line" }
    dict set references [lindex $line 0] $line
}
close $handle
foreach clock {clk ctl_clk} {
    if {![dict exists $references $clock]} { flat_fail "$reference names no reference register for $clock" }
    set pin [lindex [dict get $references $clock] 1]
    if {[get_pins -quiet $pin] eq ""} { flat_fail "the reference register $pin of $clock is not in the flat design" }
    set ::flat_reference($clock) $pin
}
set handle [open $top_sdc]
set text [read $handle]
close $handle
set override {proc at_mean_arrival {clock} { list -clock $clock -reference_pin [get_pins $::flat_reference($clock)] }}
set count [regsub -line {^source\s+\S*/sdc\.tcl\s*$} $text "&\n$override" text]
if {$count != 1} { flat_fail "$top_sdc sources the clock arrival helper $count times, not once" }
set flat_sdc [file join $report_dir constraints_$mode.sdc]
set handle [open $flat_sdc w]
puts -nonewline $handle $text
close $handle

# Propagate every clock through the trees of both levels
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts "clocks: propagated through the top's tree and the engines'"

# Hold the reference registers' clock arrival to the top's own timing
foreach clock {clk ctl_clk} {
    lassign [dict get $references $clock] name pin ss_tag ss_mean ss_top ff_tag ff_mean ff_top
    foreach corner {ss ff} top [list $ss_top $ff_top] mean [list $ss_mean $ff_mean] {
        set flat [clock_at $pin $clock $corner]
        puts [format "reference %s at %s: %s, %.1f ps flat, %.1f ps in the top's timing, mean %.1f ps" \
            $clock $corner $pin $flat $top $mean]
        if {abs($flat - $top) > 5.0} {
            lappend reference_faults [format "%s's reference register arrives %.1f ps flat and %.1f ps in the top's timing at %s" \
                $clock $flat $top $corner]
        }
    }
}

# Give the SRAMs, whose view is typical only, twice the cell derate, as each engine does
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Measure the engines' port budgets on the session as read, and stop there
if {$step eq "budgets"} {
    source [file join [file dirname [info script]] engine_budgets.tcl]
    exit 0
}

# Report setup at both corners and hold at both
set negative 0
set results {}
set sram_faults {}
foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set setup_total [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set hold_total [total_negative_slack -min -corner $corner]
    lappend results [format "flat %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
        $mode $corner $setup $setup_total $hold $hold_total]
    if {$setup < 0 || $hold < 0} { incr negative }
    with_output_to_variable paths {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1
    }
    set handle [open [file join $report_dir paths_${mode}_$corner.txt] w]
    puts $handle $paths
    close $handle
}
foreach line $results { puts $line }

# Report the paths between registers apart from those at the ports
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
foreach corner {ss ff} {
    foreach {kind delay} {setup max hold min} {
        with_output_to_variable text {
            report_checks -from $registers_from -to $registers_to -path_delay $delay -corner $corner -format end \
                -group_path_count 1 -digits 1
        }
        set slacks [regexp -all -inline -line {(-?\d+\.\d+)\s+\((?:VIOLATED|MET)\)} $text]
        if {![llength $slacks]} { flat_fail "no $kind path between registers at $corner" }
        set worst [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]
        puts [format "flat %s %s: %s between registers, worst %.1f ps" $mode $corner $kind $worst]
    }
}

# See that the SRAMs, whose one view serves both corners, are timed at each
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
foreach corner {ss ff} {
    with_output_to_variable text {
        report_checks -to $sram_pins -path_delay min_max -corner $corner -digits 1 -format end
    }
    set timed [regexp -all -line {\(fake\w+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $text]
    puts "SRAM inputs at $corner: [llength $srams] macros, $timed worst endpoints reported"
    if {$timed < 2} { lappend sram_faults "SRAM inputs not timed at $corner" }
}
puts "paths in $report_dir, [expr {[clock seconds] - $started}] s"

# Judge the run
set faults {}
if {[info exists reference_faults]} { set faults $reference_faults }
if {[llength $unannotated] > 0} { lappend faults "[llength $unannotated] driven nets without full parasitics" }
if {$negative > 0} { lappend faults "negative slack at $negative corners" }
if {[llength $srams] != 96} { lappend faults "[llength $srams] SRAMs, not 96" }
set faults [concat $faults $sram_faults]
if {[llength $faults]} { flat_fail "mode $mode: [join $faults {; }]" }
puts "FLAT TIMING PASS: mode $mode"
exit 0
