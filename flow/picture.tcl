# Layout picture from a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros over the rails, without the straps that would hide them
set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) / $::env(PICTURE_WIDTH)}]
save_image -resolution $microns \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
    -display_option {Layers/via3 false} -display_option {Layers/via4 false} \
    $::env(PICTURE_PNG)
