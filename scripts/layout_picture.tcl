# Picture of a routed database for its run record
# usage: DATABASE=... PICTURE=... openroad -no_init -exit scripts/layout_picture.tcl

read_db $::env(DATABASE)
save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
