# Small picture of a stage's layout: SRAMs, the cell density map and the pins,
# without wires and the supply grid
source flow/common.tcl
read_db $build/$::env(STAGE).odb
save_image -width 640 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal5 false} -display_option {Layers/Metal1 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
