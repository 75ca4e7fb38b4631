# Picture of the placed block

source flow/load.tcl
read_db $::env(FSYNC_ODB)

# Show cells, macros and pins without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FSYNC_PICTURE)
