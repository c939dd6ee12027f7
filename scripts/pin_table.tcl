# Pin table for chip integration, written to doc/pins.rst
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/global.odb"}]
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pins.rst"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Ports by interface, with their edge and width
set interfaces {
    clocks       south {clk 1 ring_clk 1}
    resets       south {rst_n 1 ring_rst_n 1}
    scan         south {scan_en 1 test_mode 1 scan_in 8 scan_out 8}
    ring         south {ring_in_frame 1 ring_in_data 8 ring_out_frame 1 ring_out_data 8}
    capture      west  {cap_valid 1 cap_data 24}
    vectors      west  {mv_valid 1 mv_ready 1 mv_data 16}
    pass-through west  {pt_in 137}
    pass-through east  {pt_out 137}
    repaired     east  {rep_valid 1 rep_data 24}
    "AXI address" north {axi_araddr 32 axi_arlen 8 axi_arsize 3 axi_arburst 2 axi_arcache 4
                         axi_arprot 3 axi_arvalid 1 axi_arready 1}
    "AXI data"   north {axi_rdata 64 axi_rresp 2 axi_rlast 1 axi_rvalid 1 axi_rready 1}
}
set expected [dict create]
foreach {interface edge ports} $interfaces {
    foreach {name width} $ports {
        if {$width == 1} {
            dict set expected $name [list $interface $edge]
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                dict set expected "$name\[$bit\]" [list $interface $edge]
            }
        }
    }
}

proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# Signal pins: edge, place along it, layer
set faults {}
set rows {}
set found [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    dict set found $name 1
    if {![dict exists $expected $name]} {
        lappend faults "$name is not a port of the interface"
        continue
    }
    lassign [dict get $expected $name] interface edge
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend faults "$name has no pin shape"
        continue
    }
    set layers {}
    set placed 1
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            set placed 0
        }
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {!$placed || [llength $layers] == 0} {
        lappend faults "$name is not placed"
        continue
    }
    set box [$bterm getBBox]
    set side [pin_edge $box]
    if {$side ne $edge} {
        lappend faults "$name is on the $side edge, not the $edge edge"
        continue
    }
    if {$side in {west east}} {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } else {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    lappend rows [list $side $position $name [join [lsort -unique $layers] ,] $direction $interface]
    set height($name) [list [$box yMin] [$box yMax]]
}
foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
        lappend faults "$name is missing"
    }
}

# Pass-through: bit i of pt_out at the height of bit i of pt_in
set pt_width 137
for {set bit 0} {$bit < $pt_width} {incr bit} {
    set in_name "pt_in\[$bit\]"
    set out_name "pt_out\[$bit\]"
    if {![info exists height($in_name)] || ![info exists height($out_name)]} continue
    if {$height($in_name) ne $height($out_name)} {
        lassign $height($in_name) in_low in_high
        lassign $height($out_name) out_low out_high
        lappend faults [format "pt_out\[%d\] centre at %.3f um, pt_in\[%d\] at %.3f um" \
            $bit [um [expr {($out_low + $out_high) / 2.0}]] $bit [um [expr {($in_low + $in_high) / 2.0}]]]
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    puts "pin table: [llength $faults] faults in $database, $table_file not written"
    exit 1
}

# Output helpers
proc simple_table {channel header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    set pattern {}
    foreach width $widths {
        lappend rule [string repeat = $width]
        lappend pattern "%-${width}s"
    }
    set rule [join $rule "  "]
    set pattern [join $pattern "  "]
    puts $channel $rule
    puts $channel [string trimright [format $pattern {*}$header]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [format $pattern {*}$row]]
    }
    puts $channel $rule
}

proc group {number {digits 3}} {
    regexp {^(\d+)(\.\d+)?$} [format %.${digits}f $number] -> whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$fraction
}

proc summary_row {edge interface members} {
    set layers {}
    foreach member $members {
        lappend layers {*}[split [lindex $member 3] ,]
    }
    lassign [lindex $members 0] side first_position first_name
    lassign [lindex $members end] side last_position last_name
    return [list $edge $interface [llength $members] [join [lsort -unique $layers] ,] \
        "``$first_name``" [group $first_position] "``$last_name``" [group $last_position]]
}

proc paragraph {channel text} {
    set line ""
    foreach word $text {
        if {$line ne "" && [string length "$line $word"] > 76} {
            puts $channel $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    puts $channel $line
    puts $channel ""
}

# Edges: west and east from south to north, north and south from west to east.
# West and east pins lie in bands, so their summary goes run by run. The
# interfaces of the north and south edges interleave, so theirs goes by interface.
set edges {west north east south}
set summary {}
foreach edge $edges {
    set edge_rows [lsort -real -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -index 0 $rows $edge]]]
    set table($edge) {}
    set order 0
    foreach row $edge_rows {
        lassign $row side position name layer direction interface
        lappend table($edge) [list [incr order] "``$name``" $layer [format %.3f $position] $direction $interface]
    }
    if {$edge in {west east}} {
        set run {}
        foreach row $edge_rows {
            if {[llength $run] && [lindex $row 5] ne [lindex $run end 5]} {
                lappend summary [summary_row $edge [lindex $run end 5] $run]
                set run {}
            }
            lappend run $row
        }
        lappend summary [summary_row $edge [lindex $run end 5] $run]
    } else {
        set by_interface [dict create]
        foreach row $edge_rows {
            dict lappend by_interface [lindex $row 5] $row
        }
        dict for {interface members} $by_interface {
            lappend summary [summary_row $edge $interface $members]
        }
    }
}

# Written beside the table and renamed, so that a crash leaves no half table
set temporary $table_file.new
set channel [open $temporary w]
puts $channel ".. Generated by scripts/pin_table.tcl (make pins); edit the script, not this file."
puts $channel ""
puts $channel "Sahand-DOC pins"
puts $channel "==============="
puts $channel ""
paragraph $channel "This file is generated by ``scripts/pin_table.tcl`` with ``make pins``,\
    from the global-placement database ([file tail $database]). Pins do not move after global placement."
paragraph $channel "The die is [group [um [$die dx]] 2] um by [group [um [$die dy]] 2] um and has its\
    origin at the lower left corner. A position is the centre of the pin along its edge in um, y for the\
    west and east edges and x for the north and south edges. West and east pins are listed from south\
    to north, north and south pins from west to east. The supply pins are the met5 straps and are not listed."
paragraph $channel "Check: ``pt_out`` bit i is at the height of ``pt_in`` bit i for every one of the\
    $pt_width bits, and every one of the [dict size $expected] signal pins is placed on its edge."
puts $channel "Summary"
puts $channel "-------"
puts $channel ""
simple_table $channel {edge interface pins layer "first pin" "at (um)" "last pin" "at (um)"} $summary
foreach edge $edges {
    set title "[string toupper [string index $edge 0]][string range $edge 1 end] edge"
    puts $channel ""
    puts $channel $title
    puts $channel [string repeat - [string length $title]]
    puts $channel ""
    simple_table $channel {order pin layer "position (um)" direction interface} $table($edge)
}
close $channel
file rename -force $temporary $table_file
puts "pin table: [llength $rows] signal pins written to $table_file, pt_out at the height of pt_in for all $pt_width bits"
