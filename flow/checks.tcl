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
