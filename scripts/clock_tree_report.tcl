# Structure of the clk tree at one corner: levels, delay cells, gated banks and SRAM neighbours
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set prefix [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : "$build_dir/clock_tree"}]
if {[llength $timing_corners] != 1} {
    error "set TIMING_CORNERS to one corner: with \"$timing_corners\" some figures mix corners"
}
set corner [lindex $timing_corners 0]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {cell} {
    global dbu
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk from the port
# Every cell and sink keeps its level, its driver and the nearest gate above
# it. A delay cell is tied to the first gate below it.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$database has no clk port on a net"
}
set cells {}
set gates {}
set sinks {}
set registers {}
set srams {}
set queue [list [list [get_nets [[$port getNet] getName]] 0 "" "" ""]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level driver gate delay_cell
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {[string match *__diode_* $master]} continue
        set macro [string match sky130_sram_* $master]
        if {$macro || ($lib_pin in {CLK GATE GATE_N} && ![string match *dlclkp* $master])} {
            set kind [expr {$macro ? "sram" : "register"}]
            set edge [expr {$lib_pin eq "GATE_N" ? "fall" : "rise"}]
            lappend sinks [get_full_name $pin]
            lappend ${kind}s [get_full_name $pin]
            set sink([get_full_name $pin]) [list $pin $kind $level $driver $gate {*}[location $cell] $edge]
            set register_of($name) [get_full_name $pin]
            continue
        }
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        set output_net [expr {[llength $output] == 1 ? [get_nets -quiet -of_objects $output] : "NULL"}]
        if {$output_net eq "NULL"} {
            incr dummy_loads($level)
            continue
        }
        # Arrivals are taken on rising edges all the way down, so an inverter stops the report
        if {![regexp {__(clkbuf|buf|clkdlybuf4s|dlygate|dlymetal|sdlclkp|dlclkp)[a-z0-9]*_[0-9]+$} $master]} {
            error "$name ($master) on clock net [get_full_name $net] is neither a buffer, a delay cell, a gate nor a sink"
        }
        set cell_level [expr {$level + 1}]
        lappend cells $name
        set tree($name) [list $cell $master $cell_level $driver $gate {*}[location $cell]]
        set below [list $gate $delay_cell]
        if {[string match *dlclkp* $master]} {
            lappend gates $name
            set gate_of($delay_cell) $name
            set below [list $name ""]
        } elseif {[string match clock_delay* $name] || [string match *clkdlybuf4s* $master]} {
            set below [list $gate $name]
        }
        lappend queue [list $output_net $cell_level $name {*}$below]
    }
}

# A placed database has no tree yet
set buffers [llength [lsearch -all -regexp [lmap name $cells {lindex $tree($name) 1}] {clkbuf}]]
if {!$buffers || ![llength $registers]} {
    error "$database has no clock tree on clk: $buffers clock buffers, [llength $registers] registers"
}

# Constraints and parasitics
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set variable SPEF_[string toupper $corner]
if {[info exists ::env($variable)]} {
    tee -variable messages [list read_spef -corner $corner $::env($variable)]
    set misses [regexp -all -line -inline {^.*(not found|not connected).*$} $messages]
    if {[llength $misses]} {
        error "$::env($variable) does not match $database ([llength $misses] misses), for example [lindex $misses 0]"
    }
    set parasitics "SPEF $::env($variable)"
    set bare {}
    foreach name $cells {
        set output [get_pins -of_objects [lindex $tree($name) 0] -filter "direction==output"]
        if {![sta::parasitics_annotated $output [lindex [sta::scenes] 0]]} {
            lappend bare [get_full_name $output]
        }
    }
    if {[llength $bare]} {
        error "$::env($variable) leaves [llength $bare] clock nets without parasitics, for example [lrange $bare 0 4]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# SRAM slacks, with the SDC's derates
# Each clock pin has its own port: addr0, din0 and dout0 go with clk0, addr1 and dout1 with clk1.
proc worst_slack {pins side} {
    set slacks [lsearch -all -inline -not -exact [lmap pin $pins {get_property $pin slack_$side}] INF]
    return [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
}

set srams [lsort $srams]
foreach name $srams {
    set port [string index $name end]
    set macro [get_cells -of_objects [lindex $sink($name) 0]]
    foreach direction {input output} {
        set pins($direction,$name) {}
        foreach pin [get_pins -of_objects $macro -filter "direction==$direction"] {
            set base [regsub {\[.*} [get_property $pin lib_pin_name] ""]
            if {![string match clk* $base] && [string index $base end] eq $port} {
                lappend pins($direction,$name) $pin
            }
        }
    }
    set slacks($name) [list [worst_slack $pins(input,$name) max] [worst_slack $pins(input,$name) min] \
                            [worst_slack $pins(output,$name) max] [worst_slack $pins(output,$name) min]]
}

# Arrivals without derates, so they are the tree's own delays
unset_timing_derate
set clock [sta::find_clock clk]

# ps after the clock edge at the port, counting the port's driving cell
proc arrival {pin {edge rise}} {
    global clock
    set time [get_property $pin arrival_max_$edge]
    if {![string is double -strict $time] || abs($time) > 1e3} {
        error "no clk arrival at [get_full_name $pin]: $time"
    }
    return [expr {1e3 * $time - 1e12 * [$clock time $edge]}]
}

foreach name $sinks {
    set arrival($name) [arrival [lindex $sink($name) 0] [lindex $sink($name) 7]]
}

# {mean min max count}
proc stats {names} {
    global arrival
    set times [lmap name $names {set arrival($name)}]
    if {![llength $times]} {
        return {- - - 0}
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc ps {value} {
    return [expr {[string is double -strict $value] ? [format %.0f $value] : $value}]
}

proc um {value} {
    return [format %.1f $value]
}

# Aligned on the log unless quiet, tab-separated in the file
proc table {title suffix header rows {quiet 0}} {
    global prefix
    set channel [open $prefix.$suffix.tsv w]
    puts $channel [join [concat [list [join $header \t]] [lmap row $rows {join $row \t}]] \n]
    close $channel
    if {$quiet} return
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
    }
    puts "\n$title"
    foreach row [concat [list $header] $rows] {
        puts [join [lmap width $widths value $row {format "%-${width}s" $value}] "  "]
    }
}

puts "\nclk tree of $database at $corner, $parasitics, times in ps, places in um"
puts "Slacks (ns) keep the SDC's derates, and every arrival is taken without them."

# Levels
set kinds {clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s sdlclkp other}
foreach name $cells {
    lassign $tree($name) cell master level
    if {![regexp {__(clkbuf_(?:4|8|16)$|clkdlybuf4s|sdlclkp)} $master -> kind]} {
        set kind other
    }
    incr count($level,$kind)
}
foreach name $sinks {
    lassign $sink($name) pin kind level driver gate
    lappend hanging($level) $name
    incr gated($level) [expr {$gate ne ""}]
}
set rows {}
set levels [tcl::mathfunc::max {*}[lmap name $cells {lindex $tree($name) 2}]]
for {set level 0} {$level <= $levels} {incr level} {
    set row [list $level]
    foreach kind $kinds {
        lappend row [expr {[info exists count($level,$kind)] ? $count($level,$kind) : 0}]
    }
    lappend row [expr {[info exists dummy_loads($level)] ? $dummy_loads($level) : 0}]
    lassign [stats [expr {[info exists hanging($level)] ? $hanging($level) : {}}]] mean earliest latest total
    lappend row $total [expr {$total ? $gated($level) : 0}] [ps $mean] [ps $earliest] [ps $latest]
    lappend rows $row
}
table "Levels: cells by master, and the sinks they drive (depth = cells above the sink)" levels \
    [concat level $kinds dummy_loads sinks gated mean min max] $rows

# Gated banks
set ungated {}
foreach name $registers {
    set gate [lindex $sink($name) 4]
    if {$gate eq ""} {
        lappend ungated $name
    } else {
        lappend bank($gate) $name
    }
}
lassign [stats $ungated] ungated_mean
set rows {}
foreach gate $gates {
    lassign $tree($gate) cell master level driver above x y
    if {![info exists bank($gate)]} {
        error "clock gate $gate drives no register"
    }
    set xs [lmap name $bank($gate) {lindex $sink($name) 5}]
    set ys [lmap name $bank($gate) {lindex $sink($name) 6}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [stats $bank($gate)] mean earliest latest total
    set bank_mean($gate) $mean
    set unit [regsub {\.(g_|u_[a-z_]*gate\M).*$} $gate ""]
    lappend rows [list $gate $unit [um $x] [um $y] $level $total [um $cx] [um $cy] \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
        [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] \
        [um [expr {abs($x - $cx) + abs($y - $cy)}]] [ps $mean] [ps $earliest] [ps $latest] [ps [expr {$mean - $ungated_mean}]]]
}
table "Clock gates and their banks (Manhattan distance to the centroid, offset from the ungated mean)" gates \
    {gate unit x y depth sinks centroid_x centroid_y box_x0 box_y0 box_x1 box_y1 distance mean min max offset} $rows
puts "ungated registers: [llength $ungated], mean [ps $ungated_mean]"

# Delay cells
set rows {}
foreach name $cells {
    lassign $tree($name) cell master level driver above x y
    if {![string match clock_delay* $name] && ![string match *clkdlybuf4s* $master]} continue
    set delay [expr {[arrival [get_pins -of_objects $cell -filter "direction==output"]] \
                   - [arrival [get_pins -of_objects $cell -filter "direction==input"]]}]
    set row [list $name $master [um $x] [um $y] $level [ps $delay]]
    if {[info exists gate_of($name)]} {
        set gate $gate_of($name)
        lappend row $gate [llength $bank($gate)] [ps $bank_mean($gate)] [ps $ungated_mean] [ps [expr {$bank_mean($gate) - $ungated_mean}]]
    } else {
        lappend row - - - [ps $ungated_mean] -
    }
    lappend rows $row
}
table "Delay cells (delay from input to output, offset of the bank from the ungated mean)" delay_cells \
    {cell master x y level delay gate bank bank_mean ungated_mean offset} $rows
set others [lmap cell [get_cells -hierarchical * -filter "ref_name=~*clkdlybuf4s*"] {
    expr {[info exists tree([get_full_name $cell])] ? [continue] : [get_full_name $cell]}
}]
puts "clkdlybuf4s cells off the clock tree: [llength $others], for example [lrange $others 0 2]"

# SRAM clock pins and the registers that talk to them
# The fanin and fanout stop at registers, so only combinational paths are
# followed. An SRAM samples its inputs on the rising edge and drives dout on
# the falling edge, so both arrivals are listed.
set rows {}
foreach name $srams {
    set near {}
    foreach pin [get_fanin -to $pins(input,$name) -flat -startpoints_only] {
        lappend near [get_full_name $pin]
    }
    if {[llength $pins(output,$name)]} {
        foreach cell [get_fanout -from $pins(output,$name) -flat -endpoints_only -only_cells] {
            if {[info exists register_of([get_full_name $cell])]} {
                lappend near $register_of([get_full_name $cell])
            }
        }
    }
    set near [lmap pin [lsort -unique $near] {
        expr {[info exists sink($pin)] && [lindex $sink($pin) 1] eq "register" ? $pin : [continue]}
    }]
    lassign [stats $near] mean earliest latest total
    set offset [expr {$total ? $arrival($name) - $mean : "-"}]
    set fall [arrival [lindex $sink($name) 0] fall]
    lappend rows [concat [list $name [lindex $sink($name) 2] [ps $arrival($name)] [ps $fall] $total \
        [ps $mean] [ps $earliest] [ps $latest] [ps $offset]] $slacks($name)]
}
table "SRAM clock pins against their registers (offset of the rising edge from their mean, slacks in ns)" srams \
    {pin depth rise fall registers mean min max offset setup_in hold_in setup_out hold_out} $rows

set rows [lmap name $sinks {
    lassign $sink($name) pin kind level driver gate x y
    list $name $kind $level [ps $arrival($name)] [expr {$gate eq "" ? "-" : $gate}] $driver [um $x] [um $y]
}]
table "" sinks {sink kind depth arrival gate driver x y} $rows 1

# Summary
lassign [stats $registers] mean earliest latest total
lassign [stats $sinks] all_mean all_earliest all_latest all_total
set ordered [lsort -real -index 1 [lmap name $registers {list $name $arrival($name)}]]
puts "\nSummary"
puts "registers: $total, min [ps $earliest], mean [ps $mean], max [ps $latest], skew [ps [expr {$latest - $earliest}]]"
puts "earliest register [lindex $ordered 0 0], latest [lindex $ordered end 0]"
puts "every sink with the SRAM pins: $all_total, min [ps $all_earliest], mean [ps $all_mean], max [ps $all_latest]"
puts "ungated registers: [llength $ungated], mean [ps $ungated_mean]; gated: [expr {$total - [llength $ungated]}] behind [llength $gates] gates"

set ranked [lsort -real -decreasing -index 1 [lmap gate $gates {list $gate $bank_mean($gate)}]]
foreach {title suffix chosen} [list "20 latest banks" latest_banks [lrange $ranked 0 19] \
                                  "20 earliest banks" earliest_banks [lreverse [lrange $ranked end-19 end]]] {
    set rows [lmap item $chosen {
        lassign $item gate time
        lassign $tree($gate) cell master level driver above x y
        list $gate [llength $bank($gate)] [ps $time] [ps [expr {$time - $ungated_mean}]] [um $x] [um $y]
    }]
    table $title $suffix {gate sinks mean offset x y} $rows
}

# Clock paths of the latest and earliest registers
foreach item [list [lindex $ordered end] [lindex $ordered 0]] suffix {path_latest path_earliest} {
    lassign $item name time
    lassign $sink($name) pin kind level above gate x y
    set chain [list [list [expr {$level + 1}] $name $kind [ps $time] [um $x] [um $y]]]
    while {$above ne ""} {
        lassign $tree($above) cell master level driver gate x y
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set chain [linsert $chain 0 [list $level $above [regsub {^sky130_fd_sc_hd__} $master ""] [ps [arrival $output]] [um $x] [um $y]]]
        set above $driver
    }
    table "Clock path to $name" $suffix {level cell master arrival x y} $chain
}
