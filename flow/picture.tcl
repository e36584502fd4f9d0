# Picture of one database's layout without the supply nets: PICTURE_DB in, PICTURE_PNG out
read_db $::env(PICTURE_DB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
