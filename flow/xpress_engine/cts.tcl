# Engine clock tree

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M6 -clock M4-M6

# Estimate clock wires as M5, on which the trunks are routed; the platform's clock
# value is that of the lower layers, and more than twice M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock. Left on it, the tree builder gives the twelve
# macros a tree of their own, out of step with the registers that feed and take their
# data; they are hung on the register tree once it stands.
flow_step "taking the SRAM clock pins off clk"
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
foreach iterm $sram_pins { $iterm disconnect }
puts "SRAM clock pins taken off: [llength $sram_pins]"
if {![llength $sram_pins]} { error "no SRAM clock pin on clk" }

# Build the tree of BUFx12f buffers, with the skew bounded so that the tree builder
# spends none of it on data paths. scan_en is a data net and is left as placement built it.
flow_step "building the clock tree"
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list [list $clock_buffer] \
    -max_skew 30 -apply_ndr none

# Collect the leaf nets of the ungated tree: those that reach registers from clk
# through clock buffers alone. The clock gates' branches are skipped, since the SRAMs
# run on the free clock.
proc clock_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match ICG* $name]} continue
        if {[regexp {^(BUF|CKINV|INV)} $name]} {
            set output [[$iterm getInst] getFirstOutput]
            if {[$output getNet] ne "NULL"} { lappend leaves {*}[clock_leaves [$output getNet]] }
        } elseif {[regexp {^(S?DFF|SDF|DHL|DLL)} $name]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}
set leaves [clock_leaves $clock_net]
puts "free clock leaves: [llength $leaves]"
if {![llength $leaves]} { error "the ungated tree has no leaf nets" }

# Give each SRAM a clock buffer of its own beside its clock pin, fed from the net that
# feeds the nearest free leaf buffer. The SRAM pin then sits one buffer below the same
# branch point as that leaf's registers. Hung on a leaf net itself, a pin tens of um
# away would come 40 ps or more after the registers.
flow_step "hanging the SRAM clock pins on the register tree"
set db [ord::get_db]
set buffer_master [$db findMaster $clock_buffer]
set leaf_buffers {}
foreach net $leaves {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend leaf_buffers [$driver getInst] }
    }
}
set macro_pins {}
foreach iterm $sram_pins { dict lappend macro_pins [[$iterm getInst] getName] $iterm }
set site_width [expr {round(0.054 * $dbu)}]
dict for {macro_name iterms} $macro_pins {
    set macro [$block findInst $macro_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaf_buffers {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set branch [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_[string map {. _} $macro_name]]
    set net [odb::dbNet_create $block clknet_sram_[string map {. _} $macro_name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer getFirstOutput] connect $net
    foreach iterm $iterms { $iterm connect $net }

    # Place it on the core side of the pin edge; legalization finds the site
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + 2 * $site_width}]
    } else {
        set x [expr {[$box xMin] - 2 * $site_width - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    puts [format "  %-20s %d pin(s) on %-28s from %-26s %.1f um away" $macro_name [llength $iterms] \
        [$buffer getName] [$branch getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
global_connect

# Time against the built tree. Reading the constraints again with the tree marked as
# built moves each port budget to the registers' mean clock arrival.
flow_step "reading the constraints against the tree"
set ::clock_tree_built 1
flow_read_sdc [flow_env SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
report_clock_latency -clock clk -corner ss -digits 1

# Compare the SRAM clock arrivals with the registers' mean
foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach iterm $sram_pins {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
        lappend offsets [expr {($early + $late) / 2 - $mean}]
    }
    puts [format "corner %s: registers' mean clock arrival %.1f ps, SRAM clock pins %+.1f to %+.1f ps from it" \
        $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach corner {ss ff} {
    puts [format "corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Buffer each input that reaches logic or a register straight from its port, since
# sign-off asks for a buffer at every switching port. The buffers are kept out of the
# repairs, which would otherwise take them out again.
flow_step "buffering input ports"
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer
    foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
    puts "  [$bterm getName]"
    incr port_buffers
}
puts "input ports buffered: $port_buffers"

# Give each output whose net also reaches the engine's own logic a buffer of its own.
# Otherwise the port's load at the top slows the engine's paths to its other outputs, and
# a timing view, which gives each output's arc at its own load alone, can't follow that.
flow_step "buffering shared output ports"
set split_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set loads [expr {[llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_drive_$name -net_name port_drive_net_$name
    set driver [[[$bterm getNet] getFirstOutput] getInst]
    if {![string match port_drive_* [$driver getName]]} { error "no buffer was put ahead of [$bterm getName]" }
    $driver setDoNotTouch 1
    puts "  [$bterm getName]: $loads other loads"
    incr split_nets
}
puts "shared output ports buffered: $split_nets"
detailed_placement

# Repair setup at the slow corner
flow_step "repairing setup"
repair_timing -setup -setup_margin 10 -max_utilization 66

# Repair hold at the fast corner. The margin covers the gap between estimated and
# extracted wires, and the few ps that flat timing across the top loses inside a block.
flow_step "repairing hold"
repair_timing -hold -hold_margin 12 -max_utilization 68

# Repair slew and load. Chains of small hold buffers miss the slew limit at the slow
# corner, and the larger cells that mend them give some hold back.
flow_step "repairing slew and load"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 12 -max_utilization 68
report_check_types -max_slew -max_capacitance -violators

# Legalize
flow_step "detailed placement"
detailed_placement
check_placement -verbose
global_connect
flow_check_grid

# Timing after the tree
flow_step "timing"
estimate_parasitics -placement
flow_check_setup
report_design_area
report_cell_usage
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold -corner ff -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded
foreach corner {ss ff} {
    puts [format "corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

flow_save cts
