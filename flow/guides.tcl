# The global router counts the routed wires of every other net as full
# tracks, so a net routed again on its own can be sent far round. Net
# _16952_ went from 319 um to 2,307 um in run 07, up to the die edge and
# back, and setup fell by 0.9 ns. Each net that was routed before keeps
# the guides of its last routing instead, and a pin outside them (a new
# diode, a moved cell) gets a guide from its gcell to the nearest of them,
# on li1 to met2 unless other layers are given. Only new nets keep the
# global router's guides. With with_wires set, nets that keep their wires
# get their earlier guides back as well.
proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Guides from a net's own wiring: each wire segment and via spans its
# gcells on its layers, and each pin its gcell on li1 and met1. The guides
# that the database keeps are those of the last global route, which may
# not hold the wires that the detailed router kept: 7,130 of run 26's
# 54,114 routed nets had wire points outside them.
proc gcell_lines {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    return [list [concat [$grid getGridX] [$die xMax]] [concat [$grid getGridY] [$die yMax]]]
}

proc wire_guide_boxes {net lines} {
    lassign $lines grid_x grid_y
    set tech [ord::get_db_tech]
    set boxes [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {![llength $last]} {
                set last $point
            }
            lassign [gcell_span $grid_x [expr {min([lindex $last 0], [lindex $point 0])}] [expr {max([lindex $last 0], [lindex $point 0])}]] x0 x1
            lassign [gcell_span $grid_y [expr {min([lindex $last 1], [lindex $point 1])}] [expr {max([lindex $last 1], [lindex $point 1])}]] y0 y1
            dict set boxes "[$layer getName] $x0 $y0 $x1 $y1" [list $layer $layer $x0 $y0 $x1 $y1]
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[llength $last]} {
                lassign [gcell_span $grid_x [lindex $last 0] [lindex $last 0]] x0 x1
                lassign [gcell_span $grid_y [lindex $last 1] [lindex $last 1]] y0 y1
                foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    dict set boxes "[$via_layer getName] $x0 $y0 $x1 $y1" [list $via_layer $via_layer $x0 $y0 $x1 $y1]
                }
            }
            set layer [$decoder getLayer]
        }
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lassign [gcell_span $grid_x $x $x] x0 x1
        lassign [gcell_span $grid_y $y $y] y0 y1
        foreach name {li1 met1} {
            set pin_layer [$tech findLayer $name]
            dict set boxes "$name $x0 $y0 $x1 $y1" [list $pin_layer $pin_layer $x0 $y0 $x1 $y1]
        }
    }
    return [dict values $boxes]
}

proc gcell_span {lines low high} {
    set start [lindex $lines 0]
    set end [lindex $lines end]
    foreach line $lines {
        if {$line <= $low} { set start $line }
        if {$line > $high} { set end $line; break }
    }
    return [list $start $end]
}

proc restore_guides {guides {patch_layers {li1 met1 met2}} {with_wires 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set access_layers [lmap name $patch_layers {$tech findLayer $name}]
    set nets 0
    set patches 0
    dict for {name boxes} $guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || (!$with_wires && [$net getWire] ne "NULL") || ![llength $boxes]} continue
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend points [list $x $y]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        $net clearGuides
        foreach box $boxes {
            lassign $box layer via_layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        foreach point $points {
            lassign $point x y
            set best ""
            set best_distance 1e18
            foreach box $boxes {
                lassign $box layer via_layer x0 y0 x1 y1
                set nx [expr {min(max($x, $x0), $x1)}]
                set ny [expr {min(max($y, $y0), $y1)}]
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $nx $ny]
                }
            }
            if {$best_distance == 0} continue
            lassign $best nx ny
            lassign [gcell_span $grid_x [expr {min($x, $nx)}] [expr {max($x, $nx)}]] x0 x1
            lassign [gcell_span $grid_y [expr {min($y, $ny)}] [expr {max($y, $ny)}]] y0 y1
            foreach layer $access_layers {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
            incr patches
        }
        incr nets
    }
    puts "earlier guides restored on $nets nets, $patches pins outside them joined"
}
