# Parasitics of one database for one corner: the final database for the
# hand-off, or the routed one for the route repair stage
source flow/settings.tcl
if {![info exists ::env(EXTRACT_CORNER)] || $::env(EXTRACT_CORNER) ni {slow typical fast}} {
    error "EXTRACT_CORNER must be slow, typical or fast"
}
set corner $::env(EXTRACT_CORNER)
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "final"}]
read_db $build_dir/$stage.odb

# The kit's extraction rules give a maximum, a nominal and a minimum model;
# ss timing takes the maximum, tt the nominal and ff the minimum. Cut
# resistances are those of the sign-off extraction, so that both give the
# same SPEF.
set rules [dict get {slow max typical nom fast min} $corner]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre

# write_spef only reports when there is nothing to write, so the file is
# checked here.
if {$stage eq "final"} {
    set spef_file $build_dir/handoff/$design.$corner.spef
} else {
    set spef_file $build_dir/parasitics/$stage.$corner.spef
}
file mkdir [file dirname $spef_file]
file delete -force $spef_file
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "no parasitics written to $spef_file"
}
