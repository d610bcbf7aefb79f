# Bad case of the change stage: the frozen database with trailer_wait renamed
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {scan/trailer_wait$*} [$inst getName]]} {
        $inst rename scan/trailer_hold
    }
}
write_db $::env(FLOW_OUT)
