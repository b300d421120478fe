# Check of the top's scan stitching guard: no chain may end on a flop fed from a port.
#
# The top's scan database is read and its ports are buffered as at placement. Every
# scan flop is then put at one point beside the scan inputs, except the first stage of
# each reset synchronizer, which goes to the far corner of the core, so that the
# nearest-neighbour walk of its chain ends on it. The stitching script (GUARD_CHAINS)
# then runs, and each chain is traced from its scan_in port along SI and QN. The check
# passes when no chain ends on a first stage and each first stage stands second to last,
# where the guard moves it. Nothing is saved.

source [file dirname [info script]]/../flow/xpress_top/setup.tcl

set block [ord::get_db_block]
set chains_script [flow_env GUARD_CHAINS]
set faults 0
proc fault {text} {
    puts "fault: $text"
    incr ::faults
}

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The first stages, each with the port its D pin reaches through the port buffer
set first_stages {u_rst_sync.stage_n$_DFF_P_ rst_n u_ctl_rst_sync.stage_n$_DFF_P_ ctl_rst_n}
foreach {name port} $first_stages {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set reached ""
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                foreach bterm [[$iterm getNet] getBTerms] { set reached [$bterm getName] }
            }
        }
    }
    if {$reached ne $port} { error "$name is not fed from $port through one buffer (reached '$reached')" }
    puts "first stage $name: D from $port through [$driver getName] ([[$driver getMaster] getName])"
}

# Near point: the first scan input's pin, pulled into the core; far point: the core
# corner farthest from it
set core [$block getCoreArea]
set pin [[lindex [[$block findBTerm "scan_in\[32\]"] getBPins] 0] getBBox]
set near_x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
set near_y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
set far_x [expr {abs([$core xMax] - $near_x) > abs($near_x - [$core xMin]) ? [$core xMax] : [$core xMin]}]
set far_y $near_y
foreach chain {32 33 34 35} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set to_near [expr {abs([$box xMin] - $near_x) + abs([$box yMin] - $near_y)}]
    set to_far [expr {abs([$box xMin] - $far_x) + abs([$box yMin] - $far_y)}]
    if {$to_far <= $to_near} { error "scan_in\[$chain\] is not nearer the near point" }
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $first_stages [$inst getName]] >= 0} {
        $inst setLocation $far_x $far_y
    } else {
        $inst setLocation $near_x $near_y
    }
    $inst setPlacementStatus PLACED
    incr moved
}
puts "scan flops set: $moved, near point ($near_x, $near_y), far point ($far_x, $far_y)"

# Stitch
source $chains_script

# Trace each chain from its scan input
foreach chain {32 33 34 35} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                if {$next ne ""} { fault "chain $chain: net [$net getName] feeds two scan inputs" }
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend order [$next getName]
        if {[llength $order] > 100000} { error "chain $chain does not end" }
        set net [[$next findITerm QN] getNet]
    }
    if {![llength $order]} {
        fault "chain $chain holds no flop"
        continue
    }
    set traced($chain) $order
    set tail [lindex $order end]
    puts "chain $chain: [llength $order] flops, tail $tail, before it [lindex $order end-1]"
    foreach {name port} $first_stages {
        set at [lsearch -exact $order $name]
        if {$at < 0} continue
        if {$name eq $tail} {
            fault "chain $chain ends on $name, fed from $port"
        } elseif {$at != [llength $order] - 2} {
            fault "chain $chain holds $name at [expr {$at + 1}] of [llength $order], not second to last"
        } else {
            puts "chain $chain: $name moved off the tail"
        }
    }
}
foreach {name port} $first_stages {
    set found 0
    foreach chain {32 33 34 35} {
        if {[info exists traced($chain)] && [lsearch -exact $traced($chain) $name] >= 0} { set found 1 }
    }
    if {!$found} { fault "$name is in no chain" }
}

if {$faults} {
    puts "SCAN GUARD FAIL: $faults faults, stitching by $chains_script"
    exit 1
}
puts "SCAN GUARD PASS: no chain ends on a reset synchronizer's first stage, stitching by $chains_script"
