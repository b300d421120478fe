# Flow procedures shared by the levels

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "flow: $name is not set" }
    return $default
}

# Names in the first column of a list file, without comments
proc flow_list {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names [lindex $line 0]
    }
    close $handle
    return $names
}

proc flow_step {text} {
    puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read constraints, and stop on any that names nothing or does nothing
proc flow_read_sdc {path} {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set log [utl::teeStringEnd]
    if {$failed} { error "constraints $path: $message" }
    set faults [regexp -all -inline -line {^.*(?:STA-0366|STA-0367|STA-0368|STA-0471|not found|does nothing).*$} $log]
    if {[llength $faults]} {
        error "constraints $path match nothing:\n[join [lsort -unique $faults] \n]"
    }
}

# Stop on unclocked registers, unconstrained endpoints, loops or missing port delays
proc flow_check_setup {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) } $log]} { error "check_setup found gaps in the constraints" }
    puts "check_setup: clean"
}

proc flow_check_grid {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            error "supply $net is not connected: $message"
        }
    }
    puts "power grid: VDD and VSS connected"
}

proc flow_save {stage} {
    set dir [flow_env BUILD_DIR]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
    puts "saved $dir/$stage.odb and $dir/$stage.def"
}

# Run a stage's hook for the place-and-route tool, where the tool notes give one
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $file]} return
    flow_step "hook $name"
    uplevel #0 [list source $file]
}
