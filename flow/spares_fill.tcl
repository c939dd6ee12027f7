# Gate-only spare clusters where placement and repair left cells out of reach of the first clusters
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {0.8 * $spare_reach * $dbu}]
set size [expr {round($spare_reach * $dbu)}]

array unset sites
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sites([expr {$x / $size}],[expr {$y / $size}]) [list $x $y]
}

set added 0
set index 0
set fill_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$x / $size + $dx}],[expr {$y / $size + $dy}]
            if {![info exists sites($key)]} continue
            foreach site $sites($key) {
                if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $reach} {
                    set covered 1
                    break
                }
            }
        }
    }
    if {$covered} continue

    while {[$block findInst "spare_fill_${index}_tie"] ne "NULL"} {
        incr index
    }
    set name "spare_fill_$index"
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie"]
    set low [odb::dbNet_create $block "${name}_low"]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    set count 0
    foreach gate $spare_gates {
        set spare [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$gate] "${name}_${gate}_$count"]
        incr count
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $spare
    }
    foreach spare $members {
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
    }
    lappend fill_names {*}[lmap spare $members {$spare getName}]
    lappend sites([expr {$x / $size}],[expr {$y / $size}]) [list $x $y]
    incr added
}

# global_connect skips dont_touch cells, so it comes first
global_connect
if {$added} {
    set_dont_touch [get_cells $fill_names]
    set_dont_touch [get_nets spare_fill_*_low]
}
puts "gate-only spare clusters added: $added"
