# Engine views for the top

source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/track_fill.tcl

set design xpress_engine
set platform [flow_env PLATFORM_DIR]
set database [flow_env ENGINE_DB]
set views_dir [flow_env VIEWS_DIR]
set view [flow_env VIEW]
set_thread_count [flow_env FLOW_THREADS 4]
file mkdir $views_dir

# Write each Liberty view in a session of its own with one corner loaded, since with
# several corners loaded every view takes the slow clock-to-output.
if {$view ni {lef SS FF TT}} { error "abstract: VIEW is lef, SS, FF or TT, not $view" }

# Read the corner's libraries
if {$view ne "lef"} {
    flow_step "reading the $view libraries"
    foreach vt {RVT LVT SLVT} {
        foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${view}_nldm_$issue.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
    }
    foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

flow_step "reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

if {$view eq "lef"} {
    # Write the abstract, every used layer closed over the outline
    set bloated $views_dir/$design.bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated

    # Open the reserved M6 tracks. The closed M6 is replaced by one rectangle of wire
    # width on each track that the engine may use, so that a top wire on a reserved track
    # keeps exactly the minimum spacing. The rectangles are not merged: a shape wider than
    # 32 nm asks for 72 nm of spacing on M6, which would close the reserved tracks again.
    # Tracks under an M6 supply pin stay open as well, since the pin itself marks them.
    flow_step "opening the reserved M6 tracks"
    set m6 [$tech findLayer M6]
    set half_width [expr {[$m6 getWidth] / 2}]
    set track_ys [[$block findTrackGrid $m6] getGridY]
    set die [$block getDieArea]

    set pin_tracks {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m6} continue
                dict set pin_tracks [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]
            }
        }
    }

    set rects {}
    set reserved 0
    for {set index 0} {$index < [llength $track_ys]} {incr index} {
        set y [lindex $track_ys $index]
        if {$index % 3 == 1} {
            incr reserved
            continue
        }
        if {[dict exists $pin_tracks $y]} continue
        lappend rects [format "     RECT %.3f %.3f %.3f %.3f ;" \
            [expr {double([$die xMin]) / $dbu}] [expr {double($y - $half_width) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double($y + $half_width) / $dbu}]]
    }
    puts "M6 tracks: [llength $track_ys], reserved and open: $reserved, under supply pins: [dict size $pin_tracks], closed: [llength $rects]"

    # Splice the rectangles into the obstruction of the written abstract
    set handle [open $bloated]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set in_obs 0
    set in_m6 0
    set replaced 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} { set in_obs 1 }
        if {$in_obs && $word eq "LAYER"} {
            set in_m6 [expr {[lindex [string trim $line] 1] eq "M6"}]
            if {$in_m6} {
                lappend out $line {*}$rects
                incr replaced
                continue
            }
        }
        if {$in_obs && $word eq "END"} {
            if {!$replaced} { lappend out "    LAYER M6 ;" {*}$rects; incr replaced }
            set in_obs 0
            set in_m6 0
        }
        if {$in_m6 && $word eq "RECT"} continue
        lappend out $line
    }
    if {$replaced != 1} { error "abstract: no obstruction section in $bloated" }
    set handle [open $views_dir/$design.lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    file delete $bloated
    puts "wrote $views_dir/$design.lef"
    exit
}

# Find how far the engine has come: a clock tree, and routed wires
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} { set tree 1; break }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
puts "clock tree: [expr {$tree ? "built" : "ideal"}], wires: [expr {$routed ? "routed" : "estimated"}]"

# Read the constraints without their driving cells. A driving cell on the clock port
# is counted into every arc of the model (25 ps), which makes hold at the top look
# better than it is flat.
set sdc_source [flow_env ENGINE_SDC]
set handle [open $sdc_source]
set kept {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
close $handle
set sdc $views_dir/$design.views.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle

# Leave scan enable free, so that the model carries the shift paths as well. Behind a
# built tree the port budgets count from the mean clock arrival.
set flow_scan_free 1
set clock_tree_built $tree
flow_read_sdc $sdc
if {$tree} { set_propagated_clock [all_clocks] }

# Take the parasitics of the stage: extracted once routed, estimated before. Routed,
# every reserved M6 track gets a grounded wire first, in place of the top's links, since
# each of the engine's M6 tracks lies beside one.
source $platform/setRC.tcl
if {$routed} {
    flow_step "extracting parasitics with the reserved M6 tracks filled"
    puts "grounded wires on reserved M6 tracks: [fill_reserved_tracks $block]"
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    flow_step "estimating parasitics from the placement"
    estimate_parasitics -placement
}

# Write the model of the corner
set model $views_dir/${design}_[string tolower $view].lib
write_timing_model -library_name ${design}_[string tolower $view] -cell_name $design $model
puts "wrote $model"
