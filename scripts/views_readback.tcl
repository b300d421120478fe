# Hand-off views read back in the timer

proc readback_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { readback_fail "$name is not set" }
    return $::env($name)
}

proc readback_fail {text} {
    puts "READBACK FAIL: $text"
    exit 1
}

# Read one file, and stop on any error from the reader
proc readback_read {command path} {
    if {![file exists $path]} { readback_fail "$path is missing" }
    puts "reading $path"
    if {[catch {{*}$command $path} message]} { readback_fail "$path: $message" }
}

set platform [readback_env PLATFORM_DIR]
set design [readback_env READBACK_DESIGN]
set dir [readback_env READBACK_DIR]
set corner [readback_env READBACK_CORNER]
set mode [readback_env READBACK_MODE]
set netlist_kind [readback_env READBACK_NETLIST]
set_thread_count [readback_env READBACK_THREADS]
set tag [string toupper $corner]
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}

# Read the kit's layers and cells, the macros of the level and its own abstract
readback_read read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    readback_read read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$design eq "xpress_engine"} {
    foreach master $sram_masters { readback_read read_lef $platform/lef/$master.lef }
} else {
    set engine_dir [readback_env READBACK_ENGINE_DIR]
    readback_read read_lef $engine_dir/xpress_engine.lef
}
readback_read read_lef $dir/$design.lef

# Read the corner's libraries, the macros' views and the level's own model
foreach vt {RVT LVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        readback_read read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$issue.lib.gz
    }
    readback_read read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
if {$design eq "xpress_engine"} {
    foreach master $sram_masters { readback_read read_liberty $platform/lib/NLDM/$master.lib }
} else {
    readback_read read_liberty $engine_dir/xpress_engine.$mode.$corner.lib
}
readback_read read_liberty $dir/$design.$mode.$corner.lib

# Link the netlist, then read the parasitics and the constraints
set netlist [expr {$netlist_kind eq "pg" ? "$dir/$design.pg.v" : "$dir/$design.v"}]
readback_read read_verilog $netlist
if {[catch {link_design $design} message]} { readback_fail "linking $netlist: $message" }
readback_read read_spef $dir/$design.$corner.spef
readback_read read_sdc $dir/$design.$mode.$corner.sdc

# Stop on gaps in the constraints. The supply ports of the netlist with supplies have
# no delays. In shift mode scan enable turns off every flop's D input, and the timer
# passes no clock through a clock gate whose test enable is held at 1, so unconstrained
# endpoints are only counted there.
with_output_to_variable report { check_setup -verbose }
set gaps 0
set passed 0
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} { readback_fail "check_setup: unread line '$line'" }
    if {$netlist_kind eq "pg" && $name in {VDD VSS}} continue
    if {$mode eq "shift" && $section eq "unconstrained endpoints"} {
        incr passed
        continue
    }
    if {$gaps < 10} { puts "  $section: $name" }
    incr gaps
}
if {$gaps} { readback_fail "check_setup finds $gaps gaps in $dir/$design.$mode.$corner.sdc" }
puts "check_setup: clean[expr {$mode eq "shift" ? ", $passed unconstrained endpoints passed over in shift mode" : ""}]"

# Compare the ports of the netlist with the pins of the abstract and of the model
set ports [lsort [lmap port [get_ports *] { get_name $port }]]
set signal_ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { readback_fail "$dir/$design.lef holds no macro $design" }
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies "[$mterm getName]:[$mterm getSigType]"
    } else {
        lappend lef_signals [$mterm getName]
    }
}
set missing {}
foreach port $signal_ports { if {$port ni $lef_signals} { lappend missing $port } }
if {[llength $missing]} { readback_fail "[llength $missing] ports lack a pin in the abstract: [lrange $missing 0 4]" }
if {[llength $lef_signals] != [llength $signal_ports]} {
    readback_fail "the abstract has [llength $lef_signals] signal pins, the netlist [llength $signal_ports] ports"
}
if {[lsort $lef_supplies] ne {VDD:POWER VSS:GROUND}} { readback_fail "supply pins of the abstract: $lef_supplies" }

set model [get_lib_cells -quiet ${design}_${mode}_$corner/$design]
if {![llength $model]} { readback_fail "$dir/$design.$mode.$corner.lib holds no cell ${design}_${mode}_$corner/$design" }
set model_pins [lmap pin [get_lib_pins ${design}_${mode}_$corner/$design/*] { get_name $pin }]
set missing {}
foreach port $signal_ports { if {$port ni $model_pins} { lappend missing $port } }
if {[llength $missing]} { readback_fail "[llength $missing] ports lack a pin in the model: [lrange $missing 0 4]" }
set arc_sets [llength [[lindex $model 0] timing_arc_sets]]
if {$arc_sets == 0} { readback_fail "the model has no timing arcs" }
puts "abstract: [llength $lef_signals] signal pins, supplies $lef_supplies; model: $arc_sets arc sets"

# Check the supply connections of the netlist with supplies. The SRAMs' Liberty views
# have no supply pins, so the reader leaves those open; they are counted apart.
if {$netlist_kind eq "pg"} {
    if {"VDD" ni $ports || "VSS" ni $ports} { readback_fail "$netlist has no VDD and VSS ports" }
    set joined 0
    set open 0
    set unmodelled 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} {
                incr joined
            } elseif {![llength [get_lib_pins -quiet */[$master getName]/[$mterm getName]]]} {
                incr unmodelled
            } else {
                incr open
            }
        }
    }
    puts "supply pins: $joined joined, $open open, $unmodelled on cells whose Liberty view has none"
    if {$open} { readback_fail "$open supply pins of cells are open in $netlist" }
    if {!$joined} { readback_fail "no supply pin is joined in $netlist" }
}

# Count the driven nets that reach a load and have no parasitics. A driver that
# reaches nothing (unused macro outputs, carry outputs) has no wire to annotate.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} { readback_fail "no annotation report" }
set unannotated 0
set dangling 0
set supplies 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {$netlist_kind eq "pg" && $name in {VDD VSS}} {
        incr supplies
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        readback_fail "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
        incr unannotated
        if {$unannotated <= 5} { puts "  no parasitics: $name" }
    } else {
        incr dangling
    }
}
if {$unannotated + $dangling + $supplies != $listed} { readback_fail "read $unannotated + $dangling of $listed unannotated drivers" }

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback %s %s %s, %s netlist: setup WNS %.2f ps, hold WNS %.2f ps, unannotated nets with loads %d, drivers without loads %d, supply ports %d" \
    $design $mode $tag $netlist_kind $setup $hold $unannotated $dangling $supplies]
if {$unannotated} { readback_fail "$unannotated driven nets have no parasitics" }
puts "READBACK DONE"
exit 0
