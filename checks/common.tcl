# Verdict lines and design loading for the OpenROAD checks

source flow/scripts/load.tcl

set failures 0
proc report_item {item ok detail} {
    global failures
    puts [format "check %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    puts "check: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# The database, or a DEF with the flow's LEFs. A missing input ends the check.
proc read_design {item design} {
    if {![file exists $design]} {
        report_item $item 0 "no file $design"
        finish
    }
    if {[file extension $design] eq ".def"} {
        read_lefs
        read_def $design
    } else {
        read_db $design
    }
}

# One corner's libraries, the design and its constraints
proc load_design {item design corner sdc} {
    if {![file exists $sdc]} {
        report_item $item 0 "no file $sdc"
        finish
    }
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_design $item $design
    if {[catch {read_constraints $sdc} message]} {
        report_item $item 0 $message
        finish
    }
}
