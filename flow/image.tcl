# Picture of a database for runs/ (IMAGE_DB, IMAGE_OUT; the placed design by default)
source flow/settings.tcl
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/placed.odb"}]
set picture [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$build_dir/placed.png"}]
read_db $database

# The supply straps would cover the cells at this scale, so they are hidden
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $picture]
