# picture of a routed database, without the supply nets
read_db $::env(IMAGE_DB)
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
