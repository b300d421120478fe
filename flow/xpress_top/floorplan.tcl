# Top floorplan

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Find the engines by master, ordered by instance number
flow_step "finding the engines"
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpress_engine"} continue
    if {![regexp {^u_engine_(\d+)$} [$inst getName] -> number]} {
        error "engine [$inst getName] has no instance number"
    }
    lappend found [list $number $inst]
}
if {[llength $found] != 8} { error "expected 8 engines, found [llength $found]" }
foreach pair [lsort -integer -index 0 $found] {
    lassign $pair number inst
    set engine($number) $inst
}
set engine_master [$engine(0) getMaster]
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
puts [format "8 engines of %.3f x %.3f um" [um $engine_width] [um $engine_height]]

# Measure the top's own cells, with each flop at the size of its scan twin. Cells of
# the link slice go to the spine and those of the other units to the west end. Glue
# cells that synthesis moved across module ports to the top level stay free, so that
# an inverter on a slice output is not pulled back to the west end.
set slice_insts {}
set west_insts {}
set free_insts 0
set slice_area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge suffix]} {
        set twin [$db findMaster SDF${edge}${suffix}]
        if {$twin ne "NULL"} { set master $twin }
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^u_slice_east[./]} [$inst getName]]} {
        lappend slice_insts $inst
        set slice_area [expr {$slice_area + $area}]
    } elseif {[regexp {^u_\w+[./]} [$inst getName]]} {
        lappend west_insts $inst
        set west_area [expr {$west_area + $area}]
    } else {
        incr free_insts
    }
}
puts [format "top cells: %d at the west end (%.1f um2), %d in the spine slice (%.1f um2), %d free" \
    [llength $west_insts] $west_area [llength $slice_insts] $slice_area $free_insts]

# Size the outline. The height takes two engine rows, the spine, the margins and two
# M6 pitches of slack for snapping the rows to the track grid below. Columns of engines
# stand on the M5 and site grids (0.432 um). The west region holds the top's logic at
# 35% utilization, and no less than 32.4 um: trial routes of the placed top with strips
# of 21.6, 32.4 and 48.4 um ended eight passes with 616, 292 and 648 faults, most of
# them in the strip and where it meets the spine. The spine is 36 um high: at 25 um
# every route of the top left 370 to 813 router faults where the links enter it, and
# at 36 um the route closed (runs r11).
set column_step 432
set row_height 270
set channel [dbu 10.8]
set margin [dbu 2.7]
set spine [dbu 36.0]
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set die_height [expr {2 * $margin + 2 * $engine_height + $spine + 2 * $m6_pitch}]
set die_height [expr {$row_height * int(ceil(double($die_height) / $row_height))}]

set west_width [expr {max([dbu 32.4], [dbu [expr {$west_area / 0.35 / [um $die_height]}]])}]
set west_width [expr {$column_step * int(ceil(double($west_width) / $column_step))}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_width + $column * ($engine_width + $channel)}]
}
set die_width [expr {[lindex $column_x end] + $engine_width + $margin}]
set die_width [expr {$column_step * int(ceil(double($die_width) / $column_step))}]
puts [format "die %.3f x %.3f um, west region %.3f um, channels %.3f um" \
    [um $die_width] [um $die_height] [um $west_width] [um $channel]]

# Inset the rows by four rows, so that the outer rails and their via stacks to the M7
# straps stay inside the die
flow_step "rows and tracks"
set core_inset [expr {4 * $row_height}]
initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $core_inset] [um $core_inset] [um [expr {$die_width - $core_inset}]] [um [expr {$die_height - $core_inset}]]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Align the rows to the M6 grid. A reserved M6 track of the engine is a gap of one
# track in its M6 obstruction. A north engine (R0) keeps its tracks at y + offset and a
# south one (MX) at y + height - offset; each row is moved up to the next position
# where these land on the top's own M6 tracks, so the reserved tracks run straight
# across all four engines.
flow_step "aligning the rows to the M6 tracks"
set spans {}
foreach box [$engine_master getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend spans [list [$box yMin] [$box yMax]] }
}
set spans [lsort -integer -index 0 $spans]
set one_track_gap [expr {2 * $m6_pitch - [$m6 getWidth]}]
set reserved_offset ""
for {set index 1} {$index < [llength $spans]} {incr index} {
    set below [lindex $spans [expr {$index - 1}] 1]
    set above [lindex $spans $index 0]
    if {$above - $below == $one_track_gap} {
        set reserved_offset [expr {($below + $above) / 2}]
        break
    }
}
if {$reserved_offset eq ""} { error "the engine abstract has no open M6 track" }
set top_track [lindex [[$block findTrackGrid $m6] getGridY] 0]

proc snap_up {value phase} {
    set pitch $::m6_pitch
    set shift [expr {(($phase - $value) % $pitch + $pitch) % $pitch}]
    return [expr {$value + $shift}]
}
set south_y [snap_up $margin [expr {$top_track + $reserved_offset - $engine_height}]]
set north_y [snap_up [expr {$south_y + $engine_height + $spine}] [expr {$top_track - $reserved_offset}]]
set spine [expr {$north_y - $south_y - $engine_height}]
puts [format "reserved M6 track at %.3f um in the engine; south row at %.3f um, north row at %.3f um, spine %.3f um" \
    [um $reserved_offset] [um $south_y] [um $north_y] [um $spine]]

# Place the engines: 0 to 3 in the north row facing south, 4 to 7 mirrored below
flow_step "placing the engines"
for {set number 0} {$number < 8} {incr number} {
    set column [expr {$number % 4}]
    if {$number < 4} {
        set y $north_y
        set orientation R0
    } else {
        set y $south_y
        set orientation MX
    }
    place_macro -macro_name [$engine($number) getName] -location [list [um [lindex $column_x $column]] [um $y]] \
        -orientation $orientation -exact
    $engine($number) setPlacementStatus FIRM
    puts [format "  u_engine_%d at %8.3f %8.3f %s" $number [um [lindex $column_x $column]] [um $y] $orientation]
}

# Keep the top's logic at the west end, and the link slice in the spine between the
# second and third columns, one engine width long
flow_step "regions"
set west [odb::dbRegion_create $block west_logic]
odb::dbBox_create $west 0 0 $west_width $die_height
foreach inst $west_insts { $west addInst $inst }
set slice_centre [expr {[lindex $column_x 2] - $channel / 2}]
set slice_left [expr {$slice_centre - $engine_width / 2}]
set slice_right [expr {$slice_centre + $engine_width / 2}]
set spine_low [expr {$south_y + $engine_height}]
set spine_high $north_y
set slice [odb::dbRegion_create $block spine_slice]
odb::dbBox_create $slice $slice_left $spine_low $slice_right $spine_high
foreach inst $slice_insts { $slice addInst $inst }
puts [format "west logic: %d cells in 0-%.3f um; slice: %d cells in %.3f-%.3f x %.3f-%.3f um" \
    [llength $west_insts] [um $west_width] [llength $slice_insts] \
    [um $slice_left] [um $slice_right] [um $spine_low] [um $spine_high]]

# Keep the mouth of the spine free for wires. Every link between the west logic and the
# engines or the slice enters the spine at its west end, and the first routed top left
# 813 router faults there (x 30 to 38 um), among repair buffers packed at the mouth. The
# rows are cut over the first 16.2 um of the spine, so that no cell or tap stands there,
# and global placement keeps the west logic out of a soft blockage beside the mouth.
set mouth_length [dbu 16.2]
set mouth_left $west_width
set mouth_right [expr {$west_width + $mouth_length}]
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_high || [$box yMax] <= $spine_low} continue
    if {[$box xMax] <= $mouth_left || [$box xMin] >= $mouth_right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($mouth_left - $row_left) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_left + $site_width * int(ceil(double($mouth_right - $row_left) / $site_width))}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut_rows
}
set beside [odb::dbBlockage_create $block [expr {$west_width - [dbu 10.8]}] [expr {$spine_low - [dbu 16.2]}] \
    $west_width [expr {$spine_high + [dbu 16.2]}]]
$beside setSoft
puts [format "spine mouth kept free in %.3f-%.3f um (%d rows cut), soft blockage beside it" \
    [um $mouth_left] [um $mouth_right] $cut_rows]

# Insert taps, with rows cut around the engines
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# Place the ports on the west edge in the order of the data flow: the control port and
# its clock at the north end, the page input above the spine, clock, reset and scan
# enable level with it, the coded output below, and the scan chains at the south end.
flow_step "placing ports"
proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $names]
}
proc west_band {names low high} {
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [um $low] [um $high]]
}
set north_middle [expr {$north_y + $engine_height / 2}]
set south_middle [expr {$south_y + $engine_height / 2}]
west_band [ports s_axil_* ctl_clk ctl_rst_n] $north_middle $die_height
west_band [ports s_axis_*] $spine_high $north_middle
west_band [ports clk rst_n scan_en] $spine_low $spine_high
west_band [ports m_axis_*] $south_middle $spine_low
west_band [ports scan_in* scan_out*] 0 $south_middle
foreach bus {s_axis_tdata* m_axis_tdata* s_axil_wdata* s_axil_rdata*} {
    set_io_pin_constraint -pin_names [ports $bus] -group -order
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude bottom:* -exclude right:*

# Check the engines: inside the die, apart, facing the spine, reserved tracks on the grid
flow_step "checking the engines"
set top_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] { dict set top_tracks $y 1 }
set faults {}
for {set number 0} {$number < 8} {incr number} {
    set inst $engine($number)
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height} {
        lappend faults "$name leaves the die"
    }
    set wanted [expr {$number < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} { lappend faults "$name is [$inst getOrient], not $wanted" }
    set reserved_y [expr {$number < 4 ? [$box yMin] + $reserved_offset : [$box yMax] - $reserved_offset}]
    if {![dict exists $top_tracks $reserved_y]} { lappend faults "$name has its reserved M6 tracks off the top's grid" }
    for {set other [expr {$number + 1}]} {$other < 8} {incr other} {
        set theirs [$engine($other) getBBox]
        if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax] && [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$engine($other) getName]"
        }
    }
}
if {[llength $faults]} { error "illegal engine placement:\n[join $faults \n]" }
puts "engines: 8 placed legally, reserved M6 tracks on the top's grid"

report_design_area
flow_save floorplan
