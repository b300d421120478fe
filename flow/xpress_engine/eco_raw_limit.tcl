# Engine functional ECO: raw limit of 3,584 bytes

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set dir [flow_env BUILD_DIR]
set final_dir [flow_env FINAL_DIR]
set platform [flow_env PLATFORM_DIR]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $dir $final_dir
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Read the patch: new cells, their connections and the register inputs they drive
source [flow_env ECO_PATCH]
puts "patch: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_roots] register inputs"

# Note every cell's master, place and status, and every net's pins
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_before [$net getName] [net_pins $net]
}

# Take the fill out, noting each filler so that it can go back where it stood
flow_step "removing the fill"
set fillers {}
foreach tag {R L SL} {
    foreach size {10 6 4 2 1} { lappend fillers DECAPx${size}_ASAP7_75t_$tag }
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set removed_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fillers} continue
    lappend removed_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "fillers taken out: [llength $removed_fill]"

# Time the routed wires, as 1.3 left them
flow_step "extracting the routed wires"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    puts [format "start, corner %s: setup WNS %.1f, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
global_route -start_incremental

# Add the new cone
flow_step "adding the cone"
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block $name
}
proc eco_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        net { set net [$block findNet [lindex $reference 1]] }
        port { set net [[$block findBTerm [lindex $reference 1]] getNet] }
        pin {
            set inst [$block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} { error "no register [lindex $reference 1] in the layout" }
            set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
    }
    if {$net eq "NULL"} { error "no net for $reference" }
    return $net
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "cell $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
}

# Move each register input onto the new cone
foreach root $eco_roots {
    lassign $root name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no register $name in the layout" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_net $reference]
}
global_connect

# Sweep the cells that drive nothing any more, and the nets left empty
flow_step "sweeping dead cells"
set swept {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$outputs == 0 || $loads > 0} continue
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        set changed 1
    }
}
set empty 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "swept [llength $swept] dead cells and $empty empty nets"
foreach name [lsort $swept] { puts "  swept $name [lindex [dict get $before $name] 0]" }

# Set each new cell at the centre of the pins it joins
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[lsearch -exact $added $peer] >= 0 && ![dict exists $placed [$peer getName]]} continue
                lassign [pin_centre $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$xs eq ""} continue
        set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} { error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour" }

# Legalize with every cell of 1.3 locked, so that only new cells move
proc legalize_new {kept} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $kept [$inst getName]]} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new $before

# Repair the new cone alone: every cell of 1.3 is kept as it is. The hold margin lies
# below the least hold slack that 1.3 left (9.6 ps at FF), so that only new paths get
# delay cells.
flow_step "repairing the new paths"
estimate_parasitics -placement
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 9
unset_dont_touch [get_cells *]
legalize_new $before
check_placement -verbose

# Check that no cell of 1.3 moved or changed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] ne $now} { lappend moved $name }
}
if {$moved ne ""} { error "[llength $moved] cells of 1.3 moved or changed, first [lrange $moved 0 4]" }

# Route again every net whose pins changed, and the new ones
flow_step "routing the changed nets"
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $net_before $name] && [dict get $net_before $name] eq [net_pins $net]} continue
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets with changed pins: [llength $touched]"
foreach name [lsort $touched] { puts "  changed net $name" }
global_route -end_incremental -congestion_report_file $dir/eco_congestion.rpt
detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Mend antennas by bridges, and route again where that changed wires
set antennas [check_antennas -report_file $dir/eco_antennas.rpt]
puts "antenna faults after routing: $antennas"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
    detailed_route -output_drc $dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $dir/eco_antennas.rpt]
    puts "antenna faults after repair: $antennas"
}

# Put the fill back: the fillers of 1.3 where no new cell stands, new ones in the gaps
flow_step "filling the rows"
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
set dropped {}
foreach filler $removed_fill {
    lassign $filler name master_name x y orient filler_status
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { set overlap 1; break }
    }
    if {$overlap} { lappend dropped $name; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $filler_status
    incr restored
}
puts "fillers of 1.3 put back: $restored; taken out under new cells: [llength $dropped]"
foreach name [lsort $dropped] { puts "  filler removed $name" }
filler_placement -prefix ECOFILL_ $fillers
global_connect
check_placement -verbose
flow_check_grid

# Check the routing with the fill in place
detailed_route -check_only -output_drc $dir/eco_final_drc.rpt
set handle [open $dir/eco_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "router violations after the ECO: $violations (report $dir/eco_final_drc.rpt)"

# Count what changed against 1.3
set count_added 0
set count_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fillers} continue
    if {![dict exists $before $name]} {
        incr count_added
        puts "  added $name $master"
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        incr count_resized
    }
}
puts "ECO: cells added $count_added, removed [llength $swept], resized $count_resized, moved [llength $moved]; nets with new wires [llength $touched]"

# Write the database, the DEF and the netlist
flow_step "writing the final views"
write_db $final_dir/xpress_engine.odb
write_def $final_dir/xpress_engine.def
set physical [concat $fillers [list TAPCELL_ASAP7_75t_R]]
write_verilog -remove_cells $physical $final_dir/xpress_engine.v
puts "wrote $final_dir/xpress_engine.odb, .def and .v"

# Time the final layout
flow_step "timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    puts [format "final, corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -through [get_pins eco_*/Y] -group_path_count 3
report_checks -path_delay min -corner ff -through [get_pins eco_*/Y] -group_path_count 3
if {$violations > 0} { error "the ECO left $violations router violations" }
if {$antennas > 0} { error "$antennas antenna faults remain" }
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
    error "the ECO broke setup or hold"
}
