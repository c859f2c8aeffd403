# Small picture of a stage's layout, without the supply grid
source flow/common.tcl
read_db $build/$::env(STAGE).odb
save_image -width 640 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $::env(IMAGE)
