# Flow checks that stop a stage: constraints, endpoints, macros, supplies

# The SDC is read through tee, so a name that matches nothing stops the stage
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    puts $messages
    set misses [regexp -all -line -inline {^.*(not found|matches no|no .* matched).*$} $messages]
    if {[llength $misses]} {
        error "$file names objects that do not exist:\n[join $misses \n]"
    }
}

proc check_endpoints {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -loops -generated_clocks}
    puts $messages
    if {[string trim $messages] ne ""} {
        error "check_setup found unconstrained endpoints or loops"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $boxes] legal"
}

# Before legalization no cell sits on a rail, so only the grid itself is traced then
proc check_supplies {nets {placed 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] unconnected supply pins, for example [lrange $faults 0 9]"
    }
    foreach net $nets {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: every supply pin on [join $nets { or }]"
}

# Items of the placed-database checks. A failed item may stand in
# signoff/pending under a key without a colon, as sign-off's own rows do.
proc read_pending {file} {
    set rows [dict create]
    if {![file exists $file]} {
        return $rows
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*([^\s#]\S*)\s*(.*)$} $line -> key reason]} continue
        if {[string first : $key] < 0} {
            dict set rows $key $reason
        }
    }
    close $channel
    return $rows
}

proc start_items {prefix} {
    global item_prefix item_pending item_seen item_failures
    set item_prefix $prefix
    set item_pending [read_pending signoff/pending]
    set item_seen {}
    set item_failures 0
}

proc result {name passed detail} {
    global item_prefix item_pending item_seen item_failures
    set key $item_prefix/$name
    lappend item_seen $key
    set listed [dict exists $item_pending $key]
    if {$passed && $listed} {
        puts "FAIL $key: listed but passing, remove the row ($detail)"
        incr item_failures
    } elseif {$passed} {
        puts "PASS $key: $detail"
    } elseif {$listed} {
        puts "OPEN $key: $detail (pending: [dict get $item_pending $key])"
    } else {
        puts "FAIL $key: $detail"
        incr item_failures
    }
}

# Rows under this check's prefix must name one of its items
proc finish_items {} {
    global item_prefix item_pending item_seen item_failures
    foreach key [dict keys $item_pending $item_prefix/*] {
        if {$key ni $item_seen} {
            puts "FAIL $key: listed in signoff/pending, but no such item"
            incr item_failures
        }
    }
    puts "$item_prefix check: $item_failures failures"
    exit [expr {$item_failures > 0}]
}
