# Picture of the placed design for runs/
source flow/settings.tcl
read_db $build_dir/placed.odb
save_image -width 1600 [file normalize $build_dir/placed.png]
