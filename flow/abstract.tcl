# Abstract LEF of the final database for the hand-off
source flow/settings.tcl
read_db $build_dir/final.odb

file mkdir $build_dir/handoff
write_abstract_lef -bloat_occupied_layers $build_dir/handoff/$design.lef
