# Parasitics of the final database for the hand-off
source flow/setup.tcl
read_db $build_dir/final.odb

# The platform's rules file holds a single nominal model, so one SPEF
# serves both timing corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef only reports when there is nothing to write, so the file is
# checked here.
set spef_file $build_dir/handoff/$design.nom.spef
file mkdir $build_dir/handoff
file delete -force $spef_file
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "no parasitics written to $spef_file"
}
