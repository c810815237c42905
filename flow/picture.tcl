# Picture of the placed block for the documents

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(DEF_FILE)

# The supply grid and the tracks would hide the cells, so both are left out.
save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    $env(PICTURE)
