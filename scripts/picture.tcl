# Picture of a layout (DEF in DEF, PNG in IMAGE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
