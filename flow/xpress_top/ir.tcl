# Top static drop

source [file dirname [info script]]/setup.tcl

set build_dir [flow_env BUILD_DIR]
set reports [flow_env IR_REPORTS]
file mkdir $reports
set supply 0.7
set limit_pct [flow_env IR_LIMIT_PCT]

# Take the kit's sheet resistance of M8 and M9, 0.401 ohm a square as on M7, in place
# of the extraction rules' values that the timing steps use
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# Estimate parasitics for the cells' power, at the slow corner
estimate_parasitics -placement

# Give each engine the power of its own sign-off run; the top's own cells take their
# Liberty power
set engine_mw [flow_env ENGINE_POWER_MW]
foreach inst [get_cells u_engine_*] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$engine_mw / 1000.0}] -corner ss
}
puts "engine power: $engine_mw mW each"
report_power -corner ss > $reports/power_ss.txt

# Solve each rail from the modelled bumps, and read the worst drop from the report. The
# current file of each rail shows where the engines' current enters them
# (scripts/ir_currents.py).
set_pdnsim_net_voltage -net VDD -voltage $supply -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner ss
set faults {}
foreach net_name {VDD VSS} {
    flow_step "drop on $net_name"
    set log $reports/drop_$net_name.txt
    sta::redirect_file_begin $log
    analyze_power_grid -net $net_name -corner ss -vsrc $build_dir/bumps_$net_name.vsrc \
        -voltage_file $reports/voltage_$net_name.csv -enable_em -em_outfile $reports/current_$net_name.csv
    sta::redirect_file_end
    set handle [open $log]
    set text [read $handle]
    close $handle
    puts -nonewline $text
    if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+)} $text -> worst]} {
        error "no worst drop in the report of $net_name ($log)"
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "drop on %s: %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net_name [expr {1000 * $worst}] $percent $supply $limit_pct]
    if {$percent > $limit_pct} { lappend faults [format "%s %.2f%%" $net_name $percent] }
}
if {[llength $faults]} { error "static drop over $limit_pct%: [join $faults {, }]" }
puts "static drop within $limit_pct% on both rails"
