# Top scan chain stitching

set block [ord::get_db_block]
set clk_chains {32 33 34}
set ctl_chain 35

# Sort the scan flops by the clock port that feeds them
set clk_flops {}
set ctl_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port ""
    foreach bterm [$clock_net getBTerms] { set port [$bterm getName] }
    lassign [$inst getLocation] x y
    switch -- $port {
        clk { lappend clk_flops [list $inst $x $y] }
        ctl_clk { lappend ctl_flops [list $inst $x $y] }
        default { error "[$inst getName] is clocked by [$clock_net getName], not by a clock port" }
    }
}
puts "scan flops: [llength $clk_flops] on clk, [llength $ctl_flops] on ctl_clk"

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A flop fed straight from a port may be a synchronizer's first stage, and must not
# end a chain, where its output would leave the top. The ports are buffered before the
# chains are stitched, so the test looks back through buffers to the port.
proc from_port {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} { return 0 }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

# Order a chain from its scan input by nearest neighbour, falling-edge flops first so
# that they shift before the rising-edge flops behind them
proc chain_order {flops start} {
    set order {}
    lassign $start x y
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
            lassign [lindex $left $i] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    set falling {}
    set rising {}
    foreach inst $order {
        if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    set order [concat $falling $rising]
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [from_port [lindex $order $tail]]} { incr tail -1 }
    if {$tail < 0} { error "a chain holds only flops fed by ports" }
    return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut the clk flops into horizontal bands of equal count, one a chain, north first
set by_y [lsort -integer -decreasing -index 2 $clk_flops]
set total [llength $by_y]
set count [llength $clk_chains]
for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $clk_chains $band]
    set members [lrange $by_y [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set chains($chain) [chain_order $members [port_location "scan_in\[$chain\]"]]
}
set chains($ctl_chain) [chain_order $ctl_flops [port_location "scan_in\[$ctl_chain\]"]]

# Stitch: scan_in to the first flop, each flop's QN to the next SI, the last QN to
# scan_out. The RTL ties these scan outputs low through a buffer; the last flop takes
# the place of the tie at that buffer, or at the port if there is none.
set ties {}
foreach chain [concat $clk_chains $ctl_chain] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $chains($chain) {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver ""
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend ties [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$out_net ne "NULL"} { lappend ties $out_net }
        $out_port disconnect
        $out_port connect $previous
    }
    set head [lindex $chains($chain) 0]
    set tail [lindex $chains($chain) end]
    puts [format "chain %d: %5d flops, from %s to %s" $chain [llength $chains($chain)] [$head getName] [$tail getName]]
}

# Remove the tie cells that now drive nothing
foreach net [lsort -unique $ties] {
    if {[$net getBTermCount] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[$net getITermCount] == 0} { odb::dbNet_destroy $net }
}
