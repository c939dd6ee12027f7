# Constraints of one mode (MODE) for the hand-off, with the clock tree built
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/final.odb

# The port budgets count from the mean register clock arrival, which is
# measured on the extracted parasitics.
read_spef $build_dir/handoff/$design.slow.spef
set ::clock_tree_built 1
read_constraints constraints/$::env(MODE).sdc

write_sdc -no_timestamp $build_dir/handoff/$design.$::env(MODE).sdc
