# Spare cell clusters for metal-only changes, placed over the logic after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A cluster seeded at a cell below a store or in a pair channel, where the
# rows are about 10 um long or missing, could not be legalized (run 18,
# attempt B; run 19's third start), so such seeds are moved into the spine,
# at least spare_margin inside the store rows' halos. Seeds in the AXI gap
# and the south pin gap, whose rows are 64 um long, stay.
set north_stores {}
set spare_low [[$block getCoreArea] yMin]
set spare_high [[$block getCoreArea] yMax]
set core_middle [expr {($spare_low + $spare_high) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle} {
        set spare_low [expr {max($spare_low, [$box yMax])}]
    } else {
        set spare_high [expr {min($spare_high, [$box yMin])}]
        lappend north_stores [list [$box xMin] [$box xMax]]
    }
}
set north_stores [lsort -integer -index 0 $north_stores]
set gap_low [lindex $north_stores 1 1]
set gap_high [lindex $north_stores 2 0]
set spare_low [expr {$spare_low + round(($macro_halo + $spare_margin) * $dbu)}]
set spare_high [expr {$spare_high - round(($macro_halo + $spare_margin) * $dbu)}]
proc spare_site {point} {
    global spare_low spare_high gap_low gap_high
    lassign $point x y
    if {$x > $gap_low && $x < $gap_high} {
        return $point
    }
    return [list $x [expr {min($spare_high, max($spare_low, $y))}]]
}

# The tie cell that drives every tied-off macro pin sits where global
# placement leaves it, near the middle of pins spread over the die (run 19:
# at the bottom of the south-west channel, 400 um from any cluster).
# Placement replaces it by one tie per load, so it is moved into the spine
# now, as a seed would be.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell || [$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    lassign [spare_site [list [$box xMin] [$box yMin]]] x y
    if {$y != [$box yMin]} {
        $inst setLocation $x $y
        puts "tie cell [$inst getName] moved into the spine at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
}

# Logic to cover, and its area
set points {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cluster sites: the cell nearest the centre of each occupied square of a
# grid whose half diagonal is 90% of the reach, then one more cluster at
# every cell still beyond 80% of the reach. The margin is for placement
# repair and legalization, which move the logic after the spares are fixed.
set pitch [expr {round(0.9 * $spare_reach * sqrt(2.0) * $dbu)}]
set reach [expr {0.8 * $spare_reach * $dbu}]
set core [$block getCoreArea]
foreach point $points {
    lassign $point x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    lassign [split $key ,] column row
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {![info exists nearest($key)] || $distance < [lindex $nearest($key) 0]} {
        set nearest($key) [list $distance $x $y]
    }
}
set clusters {}
foreach key [lsort -dictionary [array names nearest]] {
    lappend clusters [spare_site [lrange $nearest($key) 1 2]]
}

proc bucket_key {x y} {
    global spare_reach dbu
    set size [expr {round($spare_reach * $dbu)}]
    return [list [expr {$x / $size}] [expr {$y / $size}]]
}
array unset buckets
foreach cluster $clusters {
    lappend buckets([bucket_key {*}$cluster]) $cluster
}
foreach point $points {
    lassign $point x y
    lassign [bucket_key $x $y] column row
    set covered 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![info exists buckets($key)]} continue
            foreach cluster $buckets($key) {
                if {hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {$covered} break
        }
        if {$covered} break
    }
    if {!$covered} {
        set point [spare_site $point]
        lappend clusters $point
        lappend buckets([bucket_key {*}$point]) $point
    }
}

# Cluster content: the whole set, then more gates in the same order until
# the clusters together reach the area share
proc master_area {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set content [concat $spare_gates $spare_flops $spare_diodes]
set cluster_area 0.0
foreach name $content {
    set cluster_area [expr {$cluster_area + [master_area $name]}]
}
set wanted [expr {$spare_share * $logic_area / [llength $clusters]}]
set next 0
while {$cluster_area < $wanted} {
    set name [lindex $spare_gates [expr {$next % [llength $spare_gates]}]]
    lappend content $name
    set cluster_area [expr {$cluster_area + [master_area $name]}]
    incr next
}
puts [format "spares: %d clusters of %d cells, %.0f um2 (%.2f%% of %.0f um2)" [llength $clusters] [llength $content] \
          [expr {[llength $clusters] * $cluster_area}] \
          [expr {100.0 * [llength $clusters] * $cluster_area / $logic_area}] $logic_area]

# Spare flops hang on the ungated clock root, the core reset and scan enable
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
array unset reset_use
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr reset_use([[$iterm getNet] getName])
}
set reset_net ""
set most 0
foreach {name count} [array get reset_use] {
    if {$count > $most} {
        set most $count
        set reset_net [$block findNet $name]
    }
}

set spare_insts {}
set index 0
foreach cluster $clusters {
    lassign $cluster x y
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "spare_${index}_tie"]
    set low [odb::dbNet_create $block "spare_${index}_low"]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    set count 0
    foreach name $content {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$name] "spare_${index}_${name}_$count"]
        incr count
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                RESET_B { $iterm connect $reset_net }
                SCE { $iterm connect $enable_net }
                SCD { }
                default { $iterm connect $low }
            }
        }
        lappend members $inst
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend spare_insts {*}$members
    incr index
}
global_connect

# Repair must not touch the spare gates and their ties. Flops stay free,
# since a dont_touch flop stops the clock tree builder.
set untouched {}
foreach inst $spare_insts {
    if {![string match *sdf* [[$inst getMaster] getName]]} {
        lappend untouched [$inst getName]
    }
}
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets spare_*_low]

# Legal places now, then held while the logic is placed again around them
detailed_placement
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}
