# Placement picture: cells, SRAMs, blockages and pins, without wiring

read_db $::env(FLOW_IN)

save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Tracks/* false} \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/* false} \
    $::env(FLOW_OUT)
