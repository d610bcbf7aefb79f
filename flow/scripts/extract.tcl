# Extracted parasitics of a routed database, written as SPEF for each corner
#
# A session of its own: extraction rewrites the routed wires' encoding, which
# the detailed router then refuses as non-orthogonal wires (DRT-1010), so the
# database that is routed again must not have been extracted. FLOW_OUT is the
# prefix of the SPEF files (see extract_corners in load.tcl).

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start extract

read_db $::env(FLOW_IN)
extract_corners $::env(FLOW_OUT)
stage_end
