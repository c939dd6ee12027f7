# Spare cell check of the placed database: share of cell area, reach, ties and flops
source flow/settings.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
start_items spares

# Targets from the plan
set share_low 3.0
set share_high 4.0
set reach 150.0
set kinds {nand nor and or a21oi o21ai a22o o22a inv buf mux sdfrtp diode}
set gate_kinds {nand nor and or a21oi o21ai a22o o22a inv buf mux}

set spares {}
set logic {}
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_((?:fill_)?[0-9]+)_} [$inst getName] -> cluster]} {
        lappend spares $inst
        lappend members($cluster) $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend logic $inst
    }
    set logic_area [expr {$logic_area + $area}]
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}]
result share [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%.0f um2 in %d clusters, %.2f%% of %.0f um2 of cells, target %.0f to %.0f%%" $spare_area [array size members] $share $logic_area $share_low $share_high]
if {![array size members]} {
    puts "spares check: stopped, there are no spare cells"
    exit 1
}

# Cluster mix; clusters added after the final global placement hold gates only
set short {}
foreach cluster [array names members] {
    set names {}
    foreach inst $members($cluster) {
        lappend names [[$inst getMaster] getName]
    }
    foreach kind [expr {[string match fill_* $cluster] ? $gate_kinds : $kinds}] {
        if {[lsearch -regexp $names "sky130_fd_sc_hd__${kind}\[0-9\]*_"] < 0} {
            lappend short "$cluster:$kind"
        }
    }
}
result mix [expr {[llength $short] == 0}] \
    [expr {[llength $short] ? "missing [lrange $short 0 9]" : "every cluster has [join $kinds {, }]"}]

# Reach: every other cell within 150 um of a spare cell
set size [expr {round($reach * $dbu)}]
foreach inst $spares {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bucket([expr {$x / $size}],[expr {$y / $size}]) [list $x $y]
}
set far {}
set worst 0.0
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set best 1e18
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![info exists bucket($key)]} continue
            foreach point $bucket($key) {
                set best [expr {min($best, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
            }
        }
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $size} {
        lappend far [$inst getName]
    }
}
result reach [expr {[llength $far] == 0}] \
    [format "%d cells beyond %.0f um of a spare cell%s" [llength $far] $reach [expr {[llength $far] ? ", for example [lrange $far 0 4]" : [format ", worst %.1f um" [expr {$worst / $dbu}]]}]]

# Inputs tied, flops on the clock root, the core reset and a scan chain
set clock_net [[$block findBTerm clk] getNet]
set loose {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[string match *conb* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend loose "[$inst getName]/$pin open"
            continue
        }
        switch $pin {
            CLK {
                if {$net ne $clock_net} { lappend loose "[$inst getName]/CLK off the clock root" }
            }
            SCD - SCE - RESET_B { }
            default {
                set tied 0
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} { lappend loose "[$inst getName]/$pin not tied" }
            }
        }
    }
    if {[string match *sdf* $master]} {
        set q_net [[$inst findITerm Q] getNet]
        set chained 0
        if {$q_net ne "NULL"} {
            if {[llength [$q_net getBTerms]]} { set chained 1 }
            foreach load [$q_net getITerms] {
                if {[[$load getMTerm] getName] in {SCD D} && [$load getInst] ne $inst} { set chained 1 }
            }
        }
        if {!$chained || [[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend loose "[$inst getName] off the scan chains"
        }
    }
}
result connections [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] faults, for example [lrange $loose 0 4]" : "inputs tied, flops on clk, the core reset and the scan chains"}]

finish_items
