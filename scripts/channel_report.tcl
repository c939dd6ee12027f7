# Nets and tracks per layer through the gaps between stores and the strips
# beside the islands, from a global route's guides
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/grouted.odb"}]
set guide_file [expr {[info exists ::env(GUIDE_FILE)] ? $::env(GUIDE_FILE) : "$build_dir/route.guide"}]
set report_out [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : "$build_dir/channel_report.tsv"}]
foreach file [list $database $guide_file] {
    if {![file exists $file]} {
        error "channel report: $file is missing"
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Macros by role
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_(raw|rep)_store_([0-3])[./]} $name -> kind deck]} {
        set macro(${kind}_$deck) $inst
    } elseif {[regexp {u_prev_field[./]} $name]} {
        set macro(buffer) $inst
    } elseif {[regexp {u_history[./]} $name]} {
        set macro(history) $inst
    }
}
foreach name {raw_0 raw_1 rep_0 rep_1 raw_2 raw_3 rep_2 rep_3 buffer history} {
    if {![info exists macro($name)]} {
        error "channel report: no macro for $name"
    }
    set box($name) [$macro($name) getBBox]
}

# Cuts: horizontal lines across each gap, one per global-route cell row of
# the store row, and vertical lines across each strip, one per cell column
# of the island; each region reports its most crossed line
set step [expr {round(6.9 * $dbu)}]
set regions {}
foreach {left right label} {
    raw_0 raw_1 "north-west pair channel" raw_1 rep_0 "AXI gap" rep_0 rep_1 "north-east pair channel"
    raw_2 raw_3 "south-west pair channel" raw_3 rep_2 "south pin gap" rep_2 rep_3 "south-east pair channel"
} {
    lappend regions [list $label horizontal [$box($left) yMin] [$box($left) yMax] [$box($left) xMax] [$box($right) xMin]]
}
foreach {island label} {history west buffer east} {
    set below [$box([expr {$island eq "history" ? "raw_2" : "rep_3"}]) yMax]
    set above [$box([expr {$island eq "history" ? "raw_0" : "rep_1"}]) yMin]
    lappend regions [list "$label south strip" vertical [$box($island) xMin] [$box($island) xMax] $below [$box($island) yMin]]
    lappend regions [list "$label north strip" vertical [$box($island) xMin] [$box($island) xMax] [$box($island) yMax] $above]
}

# Net classes, traced through buffers to the ports and macro pins
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc own_classes {net} {
    set classes {}
    foreach bterm [$net getBTerms] {
        switch -regexp -- [$bterm getName] {
            {^axi_} { lappend classes axi }
            {^pt_(in|out)\[} { lappend classes pass }
            {^(cap_|mv_)} { lappend classes west }
            {^rep_} { lappend classes east }
            default { lappend classes south }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {u_(raw|rep)_store_} [$inst getName]]} {
            lappend classes [expr {[regexp {0(\[|$)} $pin] ? "port0" : "port1"}]
        } else {
            lappend classes island
        }
    }
    return $classes
}
proc net_class {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map [list \\ {}] $net_name]]
    }
    if {$net eq "NULL"} {
        return unknown
    }
    set todo [list $net]
    set seen [dict create]
    set classes {}
    for {set i 0} {$i < [llength $todo] && $i < 16} {incr i} {
        set current [lindex $todo $i]
        dict set seen [$current getId] 1
        lappend classes {*}[own_classes $current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} continue
            set other [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]] getNet]
            if {$other ne "NULL" && ![dict exists $seen [$other getId]]} {
                lappend todo $other
            }
        }
    }
    if {[llength $classes] == 0} {
        return logic
    }
    return [lindex [lsort -unique $classes] 0]
}

# Guides: a net crosses a cut line on a layer when one of its boxes spans it
set guides [open $guide_file]
set net_name ""
set boxes 0
set crossing [dict create]
while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
        set net_name [lindex $fields 0]
        continue
    }
    if {[llength $fields] != 5} continue
    incr boxes
    lassign $fields x1 y1 x2 y2 layer
    foreach region $regions {
        lassign $region label direction from to low high
        if {$direction eq "horizontal"} {
            if {$x2 <= $low || $x1 >= $high || $y2 <= $from || $y1 >= $to} continue
            set first [expr {max(0, ($y1 - $from) / $step + 1)}]
            set last [expr {min(($to - $from) / $step, ($y2 - $from - 1) / $step)}]
        } else {
            if {$y2 <= $low || $y1 >= $high || $x2 <= $from || $x1 >= $to} continue
            set first [expr {max(0, ($x1 - $from) / $step + 1)}]
            set last [expr {min(($to - $from) / $step, ($x2 - $from - 1) / $step)}]
        }
        for {set index $first} {$index <= $last} {incr index} {
            dict set crossing $label $layer $index $net_name 1
        }
    }
}
close $guides
if {$boxes == 0} {
    error "channel report: no guide boxes in $guide_file"
}

# Tracks across each cut, less the adjustment that the global route reserves
set pitch [dict create met1 0.34 met2 0.46 met3 0.68 met4 0.92]
set adjustment [dict create {*}$layer_adjustments]
set vertical_layers {met2 met4}
set report [open $report_out w]
puts $report "region\twidth_um\tlayer\tnets\tat_um\ttracks\tusable\tclasses"
foreach region $regions {
    lassign $region label direction from to low high
    set width [um [expr {$high - $low}]]
    foreach layer {met1 met2 met3 met4} {
        set across [expr {($direction eq "horizontal") == ($layer in $vertical_layers)}]
        set tracks [expr {$across ? int($width / [dict get $pitch $layer]) : 0}]
        set usable [expr {int($tracks * (1.0 - [dict get $adjustment $layer]))}]
        set nets {}
        set at $from
        if {[dict exists $crossing $label $layer]} {
            dict for {index names} [dict get $crossing $label $layer] {
                if {[dict size $names] > [llength $nets]} {
                    set nets [dict keys $names]
                    set at [expr {$from + $index * $step}]
                }
            }
        }
        set counts [dict create]
        foreach net $nets {
            dict incr counts [net_class $net]
        }
        set class_text [join [lmap {class count} $counts {string cat $class " " $count}] ", "]
        puts $report [format "%s\t%.1f\t%s\t%d\t%.1f\t%d\t%d\t%s" $label $width $layer [llength $nets] [um $at] $tracks $usable $class_text]
        puts [format "%-24s %6.1f um %s %4d nets at %7.1f %4d tracks %4d usable  %s" $label $width $layer [llength $nets] [um $at] $tracks $usable $class_text]
    }
}
close $report
