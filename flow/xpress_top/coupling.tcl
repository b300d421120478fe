# Top link coupling to the engines' M6 wires

source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/../xpress_engine/track_fill.tcl

set platform [flow_env PLATFORM_DIR]
set out_dir [flow_env COUPLING_DIR]
file mkdir $out_dir

set_thread_count [flow_env FLOW_THREADS 4]
set step [flow_env COUPLING_STEP compare]
set bare_lef [file join $out_dir xpress_engine_bare.lef]
set bare_spef [file join $out_dir xpress_top_bare.spef]

# Write the engine abstract that the top was built with, without its M6 obstructions.
# The router's extraction takes them, one of wire width on every track that the engine
# keeps, as grounded metal, while sign-off's extraction leaves them out. They cannot be
# removed from a loaded database, so the bare step reads the top's DEF over this copy.
# The copy is taken from the top's own database, because the engine's current views may
# place its pins elsewhere.
if {$step eq "lef"} {
    read_db [flow_env FLOW_START]
    set lef_dir [file join $out_dir libraries]
    file mkdir $lef_dir
    write_lef [file join $lef_dir top.lef]
    set text ""
    foreach path [glob [file join $lef_dir *.lef]] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {[regexp -line {^MACRO xpress_engine\s*$} $text]} break
        set text ""
    }
    if {$text eq ""} { error "the top's database holds no abstract of xpress_engine" }
    set kept {}
    set in_engine 0
    set in_obs 0
    set layer ""
    set dropped 0
    foreach line [split $text "\n"] {
        set words [string trim $line]
        set word [lindex $words 0]
        if {$word eq "MACRO"} { set in_engine [expr {[lindex $words 1] eq "xpress_engine"}] }
        if {$in_engine && $word eq "OBS"} { set in_obs 1 }
        if {$in_obs && $word eq "LAYER"} { set layer [string trim [lindex $words 1] ";"] }
        if {$in_obs && $word eq "END"} { set in_obs 0 }
        if {$in_obs && $layer eq "M6" && $word eq "RECT"} {
            incr dropped
            continue
        }
        if {$in_engine || $word eq "VERSION" || $word eq "BUSBITCHARS" || $word eq "DIVIDERCHAR"} { lappend kept $line }
        if {$word eq "END" && [lindex $words 1] eq "xpress_engine"} { set in_engine 0 }
    }
    if {!$dropped} { error "the engine abstract has no M6 obstructions" }
    lappend kept "END LIBRARY"
    set handle [open $bare_lef w]
    puts $handle [join $kept "\n"]
    close $handle
    puts "dropped $dropped M6 obstructions, wrote $bare_lef"
    exit
}

# Extract the top's DEF over the bare abstract
if {$step eq "bare"} {
    if {![file exists $bare_lef]} { error "$bare_lef is missing: run this script with COUPLING_STEP=lef first" }
    set def [file rootname [flow_env FLOW_START]].def
    flow_step "extracting $def over $bare_lef"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $bare_lef
    read_def $def
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $bare_spef
    puts "wrote $bare_spef"
    exit
}

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set dbu [$block getDefUnits]
if {![file exists $bare_spef]} { error "$bare_spef is missing: run this script with COUPLING_STEP=lef and bare first" }

# Keep each extraction's slacks for the table at the end
set results {}
proc report_slacks {label} {
    set slacks [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    puts [format "%s: setup WNS %.1f TNS %.1f ps at ss, hold WNS %.1f TNS %.1f ps at ff" $label {*}$slacks]
    lappend ::results $label $slacks
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    puts "slew and load violations: [regexp -all -line {\(VIOLATED\)} $text]"
}

# Find the engines' outlines
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xpress_engine"} { lappend engines [$inst getBBox] }
}
if {[llength $engines] != 8} { error "the top holds [llength $engines] engines, not 8" }

# Measure each signal net's M6 wire over the engines
flow_step "measuring the links over the engines"
set over [dict create]
set over_shapes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
        foreach box $engines {
            set low [expr {max([$shape xMin], [$box xMin])}]
            set high [expr {min([$shape xMax], [$box xMax])}]
            if {$high <= $low || [$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} continue
            dict incr over [$net getName] [expr {$high - $low}]
            lappend over_shapes [list [$net getName] $low [$shape yMin] $high [$shape yMax]]
        }
    }
}
set over_length 0
dict for {name length} $over { incr over_length $length }
puts [format "nets with M6 wire over an engine: %d, %.1f um of wire" [dict size $over] [expr {double($over_length) / $dbu}]]

# Time the top with no engine metal on M6
flow_step "timing with the engines' M6 left out"
read_spef $bare_spef
report_slacks "no engine M6"

# Time it as the flow extracts it, over the abstracts
flow_step "timing over the abstracts"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/xpress_top_abstract.spef
report_slacks "abstract"
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $out_dir/setup_ss_abstract.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $out_dir/hold_ff_abstract.txt

# Time it with metal on every M6 track that the engines keep
flow_step "timing with the engines' tracks filled"
puts "grounded wires on the engines' M6 tracks: [fill_engine_tracks $block]"

# See that no top wire over an engine lies on a track that the fill closes, which would
# be a short in the layout and not a neighbour
set closed [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDY] != [$m6 getWidth]} continue
            dict lappend closed [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
    }
}
set shorts 0
foreach item $over_shapes {
    lassign $item name low bottom high top
    set y [expr {($bottom + $top) / 2}]
    if {![dict exists $closed $y]} continue
    foreach span [dict get $closed $y] {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
            if {$shorts < 10} { puts [format "  %s on a closed track at y %.3f" $name [expr {double($y) / $dbu}]] }
            incr shorts
            break
        }
    }
}
puts "top M6 wires on closed engine tracks: $shorts"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/xpress_top_filled.spef
report_slacks "filled"
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 > $out_dir/setup_ss_filled.txt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 > $out_dir/hold_ff_filled.txt

# Compare the nets' capacitance with the bare extraction
flow_step "comparing net capacitance"
set caps(bare) [spef_net_caps $bare_spef]
set caps(abstract) [spef_net_caps $out_dir/xpress_top_abstract.spef]
set caps(filled) [spef_net_caps $out_dir/xpress_top_filled.spef]
foreach kind {abstract filled} {
    if {[dict size $caps($kind)] != [dict size $caps(bare)]} {
        error "the extractions hold [dict size $caps(bare)] and [dict size $caps($kind)] nets"
    }
}
set missing [lmap name [dict keys $over] { expr {[dict exists $caps(bare) $name] ? [continue] : $name} }]
if {[llength $missing]} { error "[llength $missing] nets with M6 wire are not in the SPEF, such as [lindex $missing 0]" }
set rows {}
foreach group {link other} {
    foreach kind {abstract filled} {
        set added_total($group,$kind) 0.0
        set added_worst($group,$kind) 0.0
        set worst_net($group,$kind) ""
    }
    set count($group) 0
}
dict for {name bare_cap} $caps(bare) {
    set length [expr {[dict exists $over $name] ? double([dict get $over $name]) / $dbu : 0.0}]
    set group [expr {$length > 0 ? "link" : "other"}]
    incr count($group)
    set row [list $name $length $bare_cap]
    foreach kind {abstract filled} {
        set cap [dict get $caps($kind) $name]
        set added [expr {$cap - $bare_cap}]
        lappend row $cap $added
        set added_total($group,$kind) [expr {$added_total($group,$kind) + $added}]
        if {$added > $added_worst($group,$kind)} {
            set added_worst($group,$kind) $added
            set worst_net($group,$kind) [format "%s, %.1f um over engines, %.2f to %.2f fF" $name $length $bare_cap $cap]
        }
    }
    lappend rows $row
}
set handle [open $out_dir/net_caps.txt w]
puts $handle [format "%-50s %9s %9s %9s %9s %9s %9s" net "M6 um" "bare fF" "abstr fF" "added" "filled fF" "added"]
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts $handle [format "%-50s %9.2f %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
close $handle
foreach {group text} {link "nets with M6 over an engine" other "other nets"} {
    foreach kind {abstract filled} {
        puts [format "%s, %s against bare: %d nets, %.1f fF added in all, worst %.2f fF (%s)" $text $kind \
            $count($group) $added_total($group,$kind) $added_worst($group,$kind) $worst_net($group,$kind)]
    }
}
puts "per-net table in $out_dir/net_caps.txt"

# Summarize the slacks
puts [format "%-14s %10s %10s %10s %10s" parasitics "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach {label slacks} $results {
    puts [format "%-14s %10.1f %10.1f %10.1f %10.1f" $label {*}$slacks]
}
puts "wrote $out_dir/xpress_top_abstract.spef and $out_dir/xpress_top_filled.spef"
