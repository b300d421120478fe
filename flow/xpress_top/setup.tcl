# Top design setup

source [file dirname [info script]]/../lib.tcl

set design xpress_top
set platform [flow_env PLATFORM_DIR]
set engine_views [flow_env ENGINE_VIEWS]
# The layout stages read the engine's budget views, checks of the final top its measured views
set engine_libs [flow_env ENGINE_TIMING_VIEWS $engine_views]
set cells_dir [file normalize [file dirname [info script]]/../cells]
set_thread_count [flow_env FLOW_THREADS 4]

# Read the corners: setup at SS, hold at FF, each with the engine's view of that corner
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$issue.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $engine_libs/xpress_engine_$corner.lib
}

# Read the layout views, or the database of the previous stage
set start [flow_env FLOW_START]
if {[file extension $start] eq ".odb"} {
    flow_step "reading $start"
    read_db $start
} else {
    flow_step "reading the netlist $start"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $engine_views/xpress_engine.lef
    read_verilog $start
    link_design $design
}

# Set the wire parasitics. The platform gives M8 and M9 no resistance, which stops the
# drop analysis of the mesh, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Apply the tool's own settings for the top's stages
flow_hook top_stage

# Read the constraints with scan enable left switching
set flow_scan_free 1
flow_read_sdc [flow_env SDC]

# Bar the cells outside the approved list
set barred [flow_list $cells_dir/dont_use.txt]
set_dont_use $barred
puts "barred [llength $barred] cells outside the approved list"

# Stop on gaps in the constraints, as flow_check_setup does, but pass over input ports
# that drive nothing (the unused AXI4-Lite write bits). Behind a built tree, where their
# delays count from a reference pin, the router's timer lists them as unconstrained
# endpoints; OpenROAD's check_setup does not.
proc top_check_setup {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set block [ord::get_db_block]
    set faults 0
    set unused 0
    set section ""
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue
        set bterm [$block findBTerm $name]
        if {$section eq "unconstrained endpoints" && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            incr unused
        } else {
            puts "  $section: $name"
            incr faults
        }
    }
    if {$faults} { error "check_setup found $faults gaps in the constraints" }
    puts "check_setup: clean, $unused unused input ports passed over"
}
