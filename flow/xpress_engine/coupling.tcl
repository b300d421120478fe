# Engine coupling to the top's links

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/track_fill.tcl

set platform [flow_env PLATFORM_DIR]
set out_dir [flow_env COUPLING_DIR]
file mkdir $out_dir
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set dbu [$block getDefUnits]

# Keep each extraction's slacks for the table at the end
set results {}
proc report_slacks {label} {
    set slacks [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    puts [format "%s: setup WNS %.1f TNS %.1f ps at ss, hold WNS %.1f TNS %.1f ps at ff" $label {*}$slacks]
    lappend ::results $label $slacks
    report_clock_skew -setup -corner ss -digits 1
    report_clock_skew -hold -corner ff -digits 1
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    puts "slew and load violations: [regexp -all -line {\(VIOLATED\)} $text]"
}

# Measure each net's M6 wire on the tracks beside the reserved ones. Every track that is
# not reserved has a reserved neighbour, so this is all M6 wire that runs along a track.
flow_step "measuring M6 wires beside the reserved tracks"
set track_ys [[$block findTrackGrid $m6] getGridY]
set track_index [dict create]
for {set index 0} {$index < [llength $track_ys]} {incr index} {
    dict set track_index [lindex $track_ys $index] $index
}
set beside [dict create]
set clock_nets {}
set across 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$shape getDY] != [$m6 getWidth] || ![dict exists $track_index $y]} {
            incr across
            continue
        }
        if {[dict get $track_index $y] % 3 == 1} { error "net [$net getName] has M6 wire on reserved track at y $y" }
        dict incr beside [$net getName] [$shape getDX]
    }
    if {[dict exists $beside [$net getName]] && [$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
set beside_length 0
dict for {name length} $beside { incr beside_length $length }
puts [format "nets with M6 wire beside a reserved track: %d (%d clock nets), %.1f um of wire; M6 pieces off the tracks: %d" \
    [dict size $beside] [llength $clock_nets] [expr {double($beside_length) / $dbu}] $across]

# Time the engine as the flow extracts it, with the reserved tracks empty
flow_step "timing with the reserved tracks empty"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/xpress_engine_empty.spef
report_slacks "empty"
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $out_dir/setup_ss_empty.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $out_dir/hold_ff_empty.txt

# Time it again with a grounded wire on every reserved track
flow_step "timing with the reserved tracks filled"
puts "grounded wires on reserved M6 tracks: [fill_reserved_tracks $block]"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/xpress_engine_filled.spef
report_slacks "filled"
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $out_dir/setup_ss_filled.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $out_dir/hold_ff_filled.txt

# Compare the nets' capacitance between the two extractions
flow_step "comparing net capacitance"
set empty_caps [spef_net_caps $out_dir/xpress_engine_empty.spef]
set filled_caps [spef_net_caps $out_dir/xpress_engine_filled.spef]
if {[dict size $empty_caps] != [dict size $filled_caps]} {
    error "the extractions hold [dict size $empty_caps] and [dict size $filled_caps] nets"
}
set missing [lmap name [dict keys $beside] { expr {[dict exists $empty_caps $name] ? [continue] : $name} }]
if {[llength $missing]} { error "[llength $missing] nets with M6 wire are not in the SPEF, such as [lindex $missing 0]" }
set rows {}
foreach group {beside other} {
    set count($group) 0
    set added_total($group) 0.0
    set added_worst($group) 0.0
    set worst_net($group) ""
}
dict for {name empty_cap} $empty_caps {
    set filled_cap [dict get $filled_caps $name]
    set added [expr {$filled_cap - $empty_cap}]
    set length [expr {[dict exists $beside $name] ? double([dict get $beside $name]) / $dbu : 0.0}]
    set group [expr {$length > 0 ? "beside" : "other"}]
    incr count($group)
    set added_total($group) [expr {$added_total($group) + $added}]
    if {$added > $added_worst($group)} {
        set added_worst($group) $added
        set worst_net($group) [format "%s, %.1f um of M6, %.2f to %.2f fF" $name $length $empty_cap $filled_cap]
    }
    lappend rows [list $name $length $empty_cap $filled_cap $added]
}
set handle [open $out_dir/net_caps.txt w]
puts $handle [format "%-60s %10s %10s %10s %10s" net "M6 um" "empty fF" "filled fF" "added fF"]
foreach row [lsort -real -decreasing -index 4 $rows] {
    puts $handle [format "%-60s %10.2f %10.3f %10.3f %10.3f" {*}$row]
}
close $handle
foreach {group text} {beside "nets with M6 beside a reserved track" other "other nets"} {
    puts [format "%s: %d, %.1f fF added in all, worst %.2f fF (%s)" $text \
        $count($group) $added_total($group) $added_worst($group) $worst_net($group)]
}
puts "per-net table in $out_dir/net_caps.txt"

# Summarize the slacks
puts [format "%-14s %10s %10s %10s %10s" "reserved M6" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach {label slacks} $results {
    puts [format "%-14s %10.1f %10.1f %10.1f %10.1f" $label {*}$slacks]
}
puts "wrote $out_dir/xpress_engine_empty.spef and $out_dir/xpress_engine_filled.spef"
