# Views, corners and parasitics for every OpenROAD stage
source flow/settings.tcl
set_thread_count $num_cores

# Liberty: ss for setup, ff for hold; the SRAMs have only their typical view.
# TIMING_CORNERS can name one of them for a session that must see that
# corner alone, or add the typical one.
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : "slow fast"}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_liberty -corner $corner [set ${corner}_lib]
}
foreach name $sram_masters {
    foreach corner $timing_corners {
        read_liberty -corner $corner $sram_view_dir/$name.lib
    }
}

proc read_physical_views {} {
    global tech_lef cell_lef sram_masters sram_view_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach name $sram_masters {
        read_lef $sram_view_dir/$name.lef
    }
}

# Size of a master in um
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Wire parasitics for estimates (ORFS sky130hd values, fitted to extraction)
proc set_parasitics {} {
    set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -via mcon -resistance 9.249146e-3
    set_layer_rc -via via -resistance 4.5e-3
    set_layer_rc -via via2 -resistance 3.368786e-3
    set_layer_rc -via via3 -resistance 0.376635e-3
    set_layer_rc -via via4 -resistance 0.00580e-3
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}

# Global-route reserves, the same at every stage that routes. Region
# adjustments are not used: on met1 and met2 they wrap the router's
# capacity sum (8,084,693 met1 resources against 444,812 in run 18).
proc set_routing_reserves {} {
    global layer_adjustments
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
