# Engine power grid

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid: M5 straps across the macros' M4 supply bars
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}

flow_step "building the grid"
pdngen

# Narrow M6 supply wires, one track wide, stand on the two tracks above a reserved one
# (index 2 and 3 modulo 3), as a VDD and VSS pair every 36 tracks; they are the
# engine's supply pins. Wide straps would need the spacing of wide metal and cover
# reserved tracks. The grid generator fits no via into a crossing as narrow as the
# wire, so each crossing with an M5 strap gets a VIA56 here.
flow_step "M6 supply wires"
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]
set via56 [$tech findVia VIA56]
set track_ys [[$block findTrackGrid $m6] getGridY]
set core [$block getCoreArea]
set half_width [expr {[$m6 getWidth] / 2}]
set pair_pitch 36
set via_reach 0
foreach box [$via56 getBoxes] {
    if {[$box getTechLayer] eq $m5} { set via_reach [expr {max($via_reach, [$box yMax])}] }
}

set reserved {}
for {set index 1} {$index < [llength $track_ys]} {incr index 3} { dict set reserved [lindex $track_ys $index] 1 }

proc supply_pin {net_name box_coords} {
    set bterm [$::block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$::block findNet $net_name] $net_name]
        $bterm setSigType [[$::block findNet $net_name] getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $::m6 {*}$box_coords
    $bpin setPlacementStatus FIRM
}

set wires 0
set vias 0
foreach {net_name residue} {VDD 2 VSS 0} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    for {set index 0} {$index < [llength $track_ys]} {incr index} {
        if {$index % 3 != $residue || ($index - 2) % $pair_pitch > 1} continue
        set y [lindex $track_ys $index]
        if {[dict exists $reserved $y]} { error "track $index is reserved" }
        if {$y - $half_width < [$core yMin] || $y + $half_width > [$core yMax]} continue
        set coords [list [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]]
        odb::dbSBox_create $swire $m6 {*}$coords STRIPE
        supply_pin $net_name $coords
        incr wires
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$y - $via_reach < $y0 || $y + $via_reach > $y1} continue
            odb::dbSBox_create $swire $via56 [expr {($x0 + $x1) / 2}] $y STRIPE
            incr vias
        }
    }
}
puts "M6 supply wires: $wires, with $vias vias to the M5 straps"

# Publish each wire's pin as a row of shapes, one for each VIA56, so that a drop
# analysis of the top takes the engine's current where it enters the engine's grid
source [file dirname [info script]]/supply_pins.tcl
split_supply_pins $block

flow_check_grid -floorplanning
flow_save pdn
