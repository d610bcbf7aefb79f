# Common set-up of every OpenROAD stage: libraries, database and constraints

proc stage_start {name} {
    set ::stage_name $name
    set ::stage_clock [clock milliseconds]
    puts "stage $name: start"
}

proc stage_end {} {
    set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
    puts [format "stage %s: done in %.1f s" $::stage_name $seconds]
}

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        set key [string toupper $corner]_LIB_FILES
        foreach lib $::env($key) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# Read the SDC with every object query made strict: a pattern that matches
# nothing stops the stage, as it would fail sign-off.
proc read_constraints {sdc} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::loose_QUERY {*}$args]]
            if {[llength $found] == 0} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraints $sdc: $message"
    }
}

# The flow times the functional SDC with scan_en left free, so that its net is
# buffered and the shift paths get hold repair. Sign-off holds it in each mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

proc load_stage {db_file} {
    read_libraries
    read_db $db_file
    read_constraints $::env(FLOW_SDC)
    free_scan_enable
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {db_file} {
    file mkdir [file dirname $db_file]
    write_db $db_file.tmp
    file rename -force $db_file.tmp $db_file
}

# The instances of the SRAM macro and of any other block master
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}
