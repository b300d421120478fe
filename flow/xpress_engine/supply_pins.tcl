# Engine supply pins that say where the current enters
#
# Each M6 supply wire of the engine is published as a row of pin shapes along the same
# metal, one for each VIA56 that joins the wire to an M5 strap below it. The shapes tile
# the wire end to end, each from the midpoint to the via before it to the midpoint to
# the via after it, so the pins cover exactly the wire's metal. A solver that takes a
# pin shape's current at one point then takes it near a via, where the current enters
# the engine's grid, and not at the wire's middle.

# VIA56 x positions on every M6 supply wire of a net, as a dict from the wire's centre
# y to a sorted list of via x, all in database units
proc supply_pin_vias {net} {
    set tech [[ord::get_db] getTech]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL" || [$via getName] ne "VIA56"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend vias $y $x
        }
    }
    dict for {y xs} $vias { dict set vias $y [lsort -integer -unique $xs] }
    return $vias
}

# Replace each whole-wire M6 pin of VDD and VSS by its row of shapes. Returns the
# number of shapes written. Stops on a wire with no via, since its current would enter
# nowhere.
proc split_supply_pins {block} {
    set tech [[ord::get_db] getTech]
    set m6 [$tech findLayer M6]
    set shapes 0
    set wires 0
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} { error "supply pins: no $net_name pin" }
        set vias [supply_pin_vias [$block findNet $net_name]]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m6} { error "supply pins: $net_name has a pin off M6" }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        foreach coords $boxes {
            lassign $coords x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            if {![dict exists $vias $y]} { error "supply pins: $net_name wire at y $y has no VIA56" }
            set xs {}
            foreach x [dict get $vias $y] {
                if {$x > $x0 && $x < $x1} { lappend xs $x }
            }
            if {![llength $xs]} { error "supply pins: $net_name wire at y $y has no VIA56 inside it" }
            set left $x0
            for {set index 0} {$index < [llength $xs]} {incr index} {
                if {$index + 1 < [llength $xs]} {
                    set right [expr {([lindex $xs $index] + [lindex $xs [expr {$index + 1}]]) / 2}]
                } else {
                    set right $x1
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m6 $left $y0 $right $y1
                $bpin setPlacementStatus FIRM
                set left $right
                incr shapes
            }
            incr wires
        }
    }
    puts "supply pins: $wires M6 wires published as $shapes pin shapes, one for each VIA56"
    return $shapes
}
