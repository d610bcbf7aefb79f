# Picture of the routed block: cells, SRAMs and signal wiring, without the grid

read_db $::env(FLOW_IN)

save_image -width 1600 \
    -display_option {Tracks/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/* false} \
    $::env(FLOW_OUT)
