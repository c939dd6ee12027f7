# Picture of the placed design for runs/
source flow/settings.tcl
read_db $build_dir/placed.odb

# The supply straps would cover the cells at this scale, so they are hidden
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $build_dir/placed.png]
