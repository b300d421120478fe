# Grounded wires on the shared M6 tracks

# The procedures below add wires to the database in memory, so that one level's extraction
# sees the other level's M6 wires beside its own. Never write the database afterwards: the
# wires are no part of the layout.

# Fill every reserved M6 track of the engine (index 1 modulo 3) with a VSS wire of minimum
# width across the whole engine, in place of the top's page links
proc fill_reserved_tracks {block} {
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set half_width [expr {[$m6 getWidth] / 2}]
    set die [$block getDieArea]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set track_ys [[$block findTrackGrid $m6] getGridY]
    set filled 0
    for {set index 1} {$index < [llength $track_ys]} {incr index 3} {
        set y [lindex $track_ys $index]
        odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
        incr filled
    }
    return $filled
}

# Fill, over every engine of the top, each M6 track that the engine keeps for itself. The
# engine's abstract closes those tracks with one obstruction of wire width each, which
# becomes a VSS wire, and its M6 supply pins lie on the others, which become wires of the
# net that the pin is joined to. Every such track then holds metal along the whole engine,
# which bounds the engine's own M6 wires beside the top's links. The router's extraction
# already takes the obstructions as grounded metal, so there the fill changes nothing;
# sign-off's extraction leaves them out.
proc fill_engine_tracks {block} {
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set swires [dict create]
    set filled 0
    set engines 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "xpress_engine"} continue
        incr engines

        # Collect the M6 obstructions and supply pins with their nets
        set shapes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m6} { lappend shapes VSS $box }
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net eq "NULL"} { error "track fill: [$inst getName]/[$mterm getName] is not connected" }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m6} { lappend shapes [$net getName] $box }
                }
            }
        }
        if {![llength $shapes]} { error "track fill: [$inst getName] has no M6 shapes in its abstract" }

        # Place them in the top's coordinates
        set transform [$inst getTransform]
        foreach {net_name box} $shapes {
            if {![dict exists $swires $net_name]} {
                dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            odb::dbSBox_create [dict get $swires $net_name] $m6 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
            incr filled
        }
    }
    if {!$engines} { error "track fill: the design holds no engine" }
    return $filled
}

# Read the total capacitance of every net in a SPEF file, in fF, by unescaped net name
proc spef_net_caps {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\*C_UNIT\s+(\S+)\s+(PF|FF)} $text -> scale unit]} { error "$path has no capacitance unit" }
    set factor [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
    set names [dict create]
    set start [string first "*NAME_MAP" $text]
    set end [string first "*D_NET" $text]
    if {$start >= 0} {
        foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $text $start $end]] {
            dict set names "*$index" $name
        }
    }
    set caps [dict create]
    foreach {- net cap} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text] {
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        dict set caps [string map {\\ {}} $net] [expr {$cap * $factor}]
    }
    if {![dict size $caps]} { error "$path holds no nets" }
    return $caps
}
