# Liberty model of the block at one corner, in functional mode

# Each corner gets its own session with only its Liberty loaded: with both
# corners loaded, the fast model came out with the slow clock arrival in its
# clock-to-output times.
if {![info exists ::env(TIMING_CORNERS)] || [llength $::env(TIMING_CORNERS)] != 1} {
    error "TIMING_CORNERS must name exactly one corner"
}
source flow/setup.tcl
source flow/checks.tcl
read_db $build_dir/final.odb
read_spef $build_dir/handoff/$design.$timing_corners.spef
read_constraints $build_dir/handoff/$design.func.sdc

set corner $timing_corners
write_timing_model -library_name ${design}_$corner $build_dir/handoff/$design.$corner.lib
