# Final database, DEF and netlists from the timing ECO
source flow/setup.tcl
read_db $build_dir/timing_eco.odb

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Fill and tap cells have no Liberty view, so they are left out of the
# timing netlist. The power-aware netlist keeps every instance for LVS.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
