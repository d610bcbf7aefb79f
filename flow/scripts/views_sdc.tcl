# SDC view of one mode: the flow SDC (VIEW_SDC) as plain SDC, written to FLOW_OUT
#
# The flow SDC is run here command by command in OpenSTA, on the final netlist
# and its extraction at slow and fast. Variables, if blocks and at_mean_arrival
# calls are replaced by what they give in this session, and every other
# command and comment is copied. Both corners are loaded, so that
# at_mean_arrival picks one register near the mean clock arrival at slow and
# at fast: a single corner's pick can sit 24 ps off the mean at the other
# corner (clk_core in route-7).
#
# The session is the one that a chip timer and the view check (checks/views.tcl)
# set up: OpenSTA with the netlist, not OpenROAD with the database. In route-9
# the two differed by under a picosecond in clock arrival, enough for the
# helper to pick another scan_clk register, 0.35 ps nearer the mean, when the
# check read the flow SDC, so that the view's port slacks came out 0.85 ps off.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/sdc_commands.tcl
stage_start views_sdc

read_libraries
read_verilog $::env(VIEW_NETLIST)
link_design hist_engine
read_spef -corner slow $::env(VIEW_SPEF_SLOW)
read_spef -corner fast $::env(VIEW_SPEF_FAST)
set ::clock_tree_built 1

# Text of each variable that the flow SDC sets, as it is written into the view
array set variable_text {}

# A value as a list of SDC words: pins by name, other words as they are
proc sdc_words {value} {
    set words {}
    foreach word $value {
        if {[regexp {_p_Pin$} $word]} {
            set name [get_full_name $word]
            if {[regexp {[\s{}*?\\]} $name]} {
                error "pin name $name needs quoting that the view does not do"
            }
            lappend words "\[get_pins {[string map {\[ \\\[ \] \\\]} $name]}\]"
        } elseif {[regexp {^[-\w.:]+$} $word]} {
            lappend words $word
        } else {
            error "no SDC form for the value $word"
        }
    }
    return $words
}

# Position just past the bracket or brace that closes the one at start
proc closing {text start} {
    set depth 0
    set length [string length $text]
    for {set index $start} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\\" { incr index }
            "\{" - "\[" { incr depth }
            "\}" - "\]" {
                incr depth -1
                if {$depth == 0} { return [expr {$index + 1}] }
            }
        }
    }
    error "unbalanced text: $text"
}

# A command's text with its variables and helper calls written out. A query
# in brackets is kept; any other bracketed command is run and its value written.
proc written_out {text} {
    global variable_text
    set out ""
    set index 0
    set length [string length $text]
    while {$index < $length} {
        set char [string index $text $index]
        set expand [expr {[string range $text $index [expr {$index + 2}]] eq "\{*\}"}]
        if {$expand} {
            incr index 3
            set char [string index $text $index]
        }
        if {$char eq "\\"} {
            append out [string range $text $index [expr {$index + 1}]]
            incr index 2
        } elseif {$char eq "\{" && !$expand} {
            set end [closing $text $index]
            append out [string range $text $index [expr {$end - 1}]]
            set index $end
        } elseif {$char eq "\$" && [regexp -start [expr {$index + 1}] {\A\w+} $text name]} {
            if {![info exists variable_text($name)]} {
                error "\$$name is not set by the SDC"
            }
            lassign $variable_text($name) kind value
            if {$kind eq "query" && !$expand} {
                append out $value
            } elseif {$kind eq "query"} {
                error "\{*\}\$$name expands a query"
            } elseif {$expand || [llength $value] == 1} {
                append out [join $value]
            } elseif {![string match {*\[*} $value]} {
                append out "\{[join $value]\}"
            } else {
                error "\$$name holds several words with objects, which need \{*\}"
            }
            set index [expr {$index + 1 + [string length $name]}]
        } elseif {$char eq "\["} {
            set end [closing $text $index]
            set inner [string range $text [expr {$index + 1}] [expr {$end - 2}]]
            if {[lindex [split [string trim $inner]] 0] in $::sdc_queries && !$expand} {
                append out "\[[written_out $inner]\]"
            } else {
                append out [join [sdc_words [uplevel #0 $inner]]]
            }
            set index $end
        } elseif {$expand} {
            error "\{*\} before something other than a variable or a command"
        } else {
            append out $char
            incr index
        }
    }
    return $out
}

# The SDC commands in text, with their comments, as plain SDC lines
proc plain_sdc {text} {
    global variable_text
    set lines {}
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
            lappend lines [string trim $line]
            continue
        }
        append command $line
        if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $command]} {
            append command \n
            continue
        }
        set word [lindex [regexp -inline {^\s*(\S*)} $command] 1]
        if {$word eq "source"} {
            # The helper makes every clock propagated once the tree is built
            if {![regexp {signoff/sdc\.tcl$} [lindex $command 1]]} {
                error "sources [lindex $command 1], which the view can't hold"
            }
            uplevel #0 $command
            lappend lines "# Clocks propagated through the built trees" "set_propagated_clock \[all_clocks\]"
            uplevel #0 [lindex $lines end]
        } elseif {$word eq "set"} {
            if {![regexp {^\s*set\s+(\w+)\s+(.*\S)\s*$} $command -> name value]} {
                error "can't read the variable in: $command"
            }
            set result [uplevel #0 $command]
            set query [lindex [regexp -inline {^\[\s*(\w+)} $value] 1]
            if {$query in $::sdc_queries && [closing $value 0] == [string length $value]} {
                set variable_text($name) [list query [written_out $value]]
            } else {
                set variable_text($name) [list words [sdc_words $result]]
            }
        } elseif {$word eq "if"} {
            if {[llength $command] != 3} {
                error "only an if without else can be written out: $command"
            }
            lassign $command keyword condition body
            if {[uplevel #0 [list expr $condition]]} {
                regexp {\n([ \t]*)\S} $body -> indent
                set body [regsub -all -line "^$indent" $body ""]
                lappend lines {*}[plain_sdc [string trim $body \n]]
            }
        } elseif {$word in $::sdc_commands} {
            lappend lines [written_out [string trim $command]]
            uplevel #0 [lindex $lines end]
        } else {
            error "$word has no plain SDC form: $command"
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        error "incomplete command at the end: $command"
    }
    return $lines
}

set in [open $::env(VIEW_SDC)]
set flow_sdc [read $in]
close $in
set lines [plain_sdc [string trimright $flow_sdc \n]]

# The first line is the flow SDC's own title
set out [open $::env(FLOW_OUT).tmp w]
puts $out [lindex $lines 0]
puts $out "# Written by flow/scripts/views_sdc.tcl from $::env(VIEW_SDC) at commit $::env(VIEW_COMMIT),\
    build $::env(VIEW_RUN)"
puts $out "# Each reference pin is the register nearest the mean clock arrival at slow and fast together"
puts $out [join [lrange $lines 1 end] \n]
close $out
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)

foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "reference $clock: $pin"
}
stage_end
