# Small picture of the placed design, without the grid
source flow/common.tcl
read_db $build/6_placed.odb
save_image -width 640 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Via4 false} -display_option {Layers/TopVia1 false} \
    $::env(IMAGE)
