# SRAM read-data capture cells at their pins
#
# SRAM read data is valid about 0.5 ns after the falling edge and its pins
# are limited to 27.6 fF, so the capture mux and flop of every read-data bit
# are moved to the rows in front of that pin. Global placement alone left
# those of the end stores and islands at the edge of the logic, up to 340 um
# away.
proc place_capture_cells {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] ok pin_x pin_y
            if {!$ok} continue

            # Rows in front of the pin: below a pin on the bottom edge, above one on the top edge
            set step [expr {round(($halo + 1.0) * $dbu)}]
            if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
                set target_y [expr {[$box yMin] - $step}]
                set direction -1
            } else {
                set target_y [expr {[$box yMax] + $step}]
                set direction 1
            }

            # The capture mux on the pin's net, then the flop that it drives
            # Cells are taken in name order. Sorted as objects, they came in
            # the order of their addresses, which differ from run to run.
            set cells [dict create]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![$load isInputSignal]} continue
                dict set cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach next [[$output getNet] getITerms] {
                        set flop [$next getInst]
                        if {[[$flop getMaster] isSequential] && [$next isInputSignal]} {
                            dict set cells [$flop getName] $flop
                        }
                    }
                }
            }
            set offset 0
            foreach name [lsort [dict keys $cells]] {
                set inst [dict get $cells $name]
                if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
                set y [expr {$target_y + $direction * $offset - ($direction < 0 ? [[$inst getMaster] getHeight] : 0)}]
                $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
                $inst setPlacementStatus PLACED
                lappend moved $inst
                incr offset [expr {round(2.72 * $dbu)}]
            }
        }
    }
    return $moved
}
