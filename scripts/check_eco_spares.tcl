# Revision B against revision A: spare cells per change, and no cell added, removed, moved or resized
set spare_limit 30
set spare_pattern {^(spare_(?:fill_)?[0-9]+)_}
set faults {}

proc load_block {path} {
    if {![file exists $path]} {
        puts "eco spares check: FAIL $path not found"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL"} {
        puts "eco spares check: FAIL $path cannot be read"
        exit 1
    }
    return [[$db getChip] getBlock]
}

foreach name {REVB_START REVB_DB REVB_REPORT} {
    if {![info exists ::env($name)]} {
        puts "eco spares check: FAIL $name is not set"
        exit 1
    }
}
set start [load_block $::env(REVB_START)]
set eco [load_block $::env(REVB_DB)]

# Spare cells per change, from the stage's report
if {![file exists $::env(REVB_REPORT)]} {
    puts "eco spares check: FAIL $::env(REVB_REPORT) not found"
    exit 1
}
set file [open $::env(REVB_REPORT)]
set lines [split [read $file] \n]
close $file
array unset count
set reported [dict create]
foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] < 5} {
        lappend faults "report line not understood: $line"
        continue
    }
    lassign $fields change signal cell master
    incr count($change)
    if {[dict exists $reported $cell]} {
        lappend faults "$cell is reported twice"
    }
    dict set reported $cell $change
    set inst [$eco findInst $cell]
    if {$inst eq "NULL"} {
        lappend faults "$cell ($change) is not in the revision B database"
    } elseif {![regexp $spare_pattern $cell] || [[$inst getMaster] getName] ne $master} {
        lappend faults "$cell ($change) is not a spare $master"
    }
}
if {![array size count]} {
    lappend faults "the report lists no spare cell"
}
foreach change [lsort [array names count]] {
    puts [format "eco spares check: %-14s %3d spare cells (at most %d)" $change $count($change) $spare_limit]
    if {$count($change) > $spare_limit} {
        lappend faults "$change uses $count($change) spare cells, more than $spare_limit"
    }
}

# Every cell, fill and taps too, in the same master, place and orientation
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $start]
set after [cell_states $eco]
set changed {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
        continue
    }
    lassign $state master place orient
    lassign [dict get $after $name] new_master new_place new_orient
    if {$new_master ne $master} {
        lappend changed "$name changed from $master to $new_master"
    }
    if {$new_place ne $place || $new_orient ne $orient} {
        lappend changed "$name moved from $place $orient to $new_place $new_orient"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    }
}
puts "eco spares check: [dict size $before] cells in A, [dict size $after] in B, [llength $changed] added, removed, moved or resized"
foreach line [lrange $changed 0 19] {
    lappend faults $line
}
if {[llength $changed] > 20} {
    lappend faults "and [expr {[llength $changed] - 20}] more cells"
}

# Spares whose inputs changed must all be in the report
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}
set rewired 0
foreach inst [$eco getInsts] {
    set name [$inst getName]
    if {![regexp $spare_pattern $name]} continue
    set old [$start findInst $name]
    if {$old eq "NULL" || [input_nets $old] eq [input_nets $inst]} continue
    incr rewired
    if {![dict exists $reported $name]} {
        lappend faults "$name is rewired but not in the report"
    }
}
puts "eco spares check: $rewired spare cells rewired, [dict size $reported] reported"

if {[llength $faults]} {
    puts "eco spares check: FAIL\n  [join $faults "\n  "]"
    exit 1
}
puts "eco spares check: PASS"
