# Close-up of the change: the block's cells with only the changed nets' wires
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

set nets {}
foreach list [split $::env(ECO_LISTS) ,] {
    set in [open $list]
    foreach line [split [read $in] \n] {
        if {[regexp {^net (\S+)$} $line -> name]} { dict set nets $name 1 }
    }
    close $in
}

# The picture's session drops every other wire; nothing is saved
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

save_image -area $::env(ECO_AREA) -width 1400 \
    -display_option {Tracks/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/* false} \
    $::env(FLOW_OUT)
