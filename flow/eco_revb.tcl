# Revision B on revision A's final database, by rewiring placed spare cells
source flow/setup.tcl
fconfigure stdout -buffering line
set start_db [expr {[info exists ::env(REVB_START)] ? $::env(REVB_START) : "build/sahand_doc/final.odb"}]
set start_time [clock seconds]
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set spare_limit 30

# Cell states, held against the end of the stage
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
set start_states [cell_states]

# Lookup by RTL register name
proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc register_of {name} {
    set driver [driver_of [find_net $name]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL" || [[$driver getInst] findITerm D] eq "NULL"} {
        error "eco: $name is not the output of a flop"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Liberty functions as Tcl expressions on 62-bit words, one random bit
# pattern per register, port or macro output. A pin whose function names
# a state (IQ) or has none cuts the cone.
set mask [expr {(1 << 62) - 1}]
expr {srand(1905)}
array set cell_expr {}
array set cut_value {}
array set value_cache {}
array set pin_value {}

proc output_function {master pin} {
    global cell_expr mask
    set key $master/$pin
    if {[info exists cell_expr($key)]} {
        return $cell_expr($key)
    }
    set text ""
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port ne ""} {
        set text [$port function]
    }
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
    set pure [expr {$text ne ""}]
    foreach name $names {
        if {$name ni $inputs} {
            set pure 0
        }
    }
    set result {}
    if {$pure} {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} body
        regsub -all {\m1\M} $body $mask body
        set result [list $names [string map {! ~ * & + |} $body]]
    }
    set cell_expr($key) $result
    return $result
}

proc net_value {net} {
    global cut_value value_cache mask pin_value
    set name [$net getName]
    if {[info exists value_cache($name)]} {
        return $value_cache($name)
    }
    set result ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set function [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
        if {[llength $function]} {
            foreach pin [lindex $function 0] {
                set input [pin_net $inst $pin]
                if {[info exists pin_value([$inst getName]/$pin)]} {
                    set in($pin) $pin_value([$inst getName]/$pin)
                } else {
                    set in($pin) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
                }
            }
            set result [expr "([lindex $function 1]) & $mask"]
        }
    }
    if {$result eq ""} {
        if {![info exists cut_value($name)]} {
            set cut_value($name) [expr {(int(rand() * 2147483648) << 31) | int(rand() * 2147483648)}]
        }
        set result $cut_value($name)
    }
    set value_cache($name) $result
    return $result
}

proc register_value {name} {
    register_of $name
    return [net_value [find_net $name]]
}

# Nearest net, going back from the roots through logic, that carries the
# target or its inverse. A signal is a pair {net polarity}.
proc find_signal {roots depth target} {
    global mask
    set inverse [expr {~$target & $mask}]
    set seen [dict create]
    set level $roots
    for {set step 0} {$step <= $depth && [llength $level]} {incr step} {
        set next {}
        foreach net $level {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set value [net_value $net]
            if {$value == $target} {
                return [list $net 1]
            }
            if {$value == $inverse} {
                return [list $net 0]
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![llength [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    return {}
}

proc trace_buffers {net} {
    for {set step 0} {$step < 40} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[lindex [output_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] 1] ne {$in(A)}} {
            return $net
        }
        set net [pin_net $inst A]
    }
    error "eco: buffer chain from [$net getName] does not end"
}

# Enable of the clock gate that clocks a register, through the tree's buffers
proc gate_enable {register} {
    set driver [driver_of [trace_buffers [pin_net $register CLK]]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm GATE] eq "NULL"} {
        error "eco: [$register getName] is not behind a clock gate"
    }
    return [pin_net [$driver getInst] GATE]
}

# Free spare cells: inputs other than clock, reset and scan sit on a tie
# net, and a gate's output drives nothing
set spare_pattern {^(spare_(?:fill_)?[0-9]+)_}
set held_pins {CLK RESET_B SET_B SCD SCE}
array unset pool
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $tie_cell} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $held_pins} {
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_cell} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && [$inst findITerm CLK] eq "NULL" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set free 0
        }
    }
    if {$free} {
        lappend pool($master) $inst
    }
}
puts "eco: free spare cells [join [lmap master [lsort [array names pool]] {format "%s %d" [string map {sky130_fd_sc_hd__ ""} $master] [llength $pool($master)]}] {, }]"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

set rows {}
set touched [dict create]
set lost [dict create]
set net_change [dict create]
set gained [dict create]
set current_change ""
array unset used_count

proc pick_spare {change label master place} {
    global pool rows used_count spare_pattern dbu current_change
    set current_change $change
    set master sky130_fd_sc_hd__$master
    if {![info exists pool($master)] || ![llength $pool($master)]} {
        error "eco: no free $master left for $label"
    }
    lassign $place x y
    set best -1
    set best_distance 0
    set index 0
    foreach inst $pool($master) {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $pool($master) $best]
    set pool($master) [lreplace $pool($master) $best $best]
    regexp $spare_pattern [$inst getName] -> cluster
    lassign [centre $inst] spare_x spare_y
    lappend rows [list $change $label [$inst getName] $master $cluster \
        [format %.2f [expr {double($spare_x) / $dbu}]] [format %.2f [expr {double($spare_y) / $dbu}]] \
        [format %.1f [expr {double($best_distance) / $dbu}]]]
    incr used_count($change)
    return $inst
}

# dont_touch on spares and their tie nets is lifted for the edit and put back
proc connect_pin {inst pin net} {
    global touched net_change current_change
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        dict set ::lost [$old getName] 1
    }
    $iterm connect $net
    dict lappend ::gained [$net getName] [list $inst $pin]
    dict set touched [$net getName] 1
    dict set net_change [$net getName] $current_change
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
}

# One spare gate near the nets it reads and the cell it joins, or at the
# place given; returns its output net
proc add_gate {change label master inputs {joins {}} {at {}}} {
    set places [lmap {pin net} $inputs {net_place $net}]
    foreach inst $joins {
        lappend places [centre $inst]
    }
    if {[llength $at]} {
        set places [list $at]
    }
    set inst [pick_spare $change $label $master [mean_place $places]]
    foreach {pin net} $inputs {
        connect_pin $inst $pin $net
    }
    set name revb_$label
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set out [odb::dbNet_create [ord::get_db_block] $name]
    connect_pin $inst [output_pin $inst] $out
    return $out
}

# AND of two signals in the polarity wanted. Where the two come in
# opposite polarities, a mux whose A1 stays on its tie net gives the true
# AND in one cell (X = !S & A0), and an inverter serves otherwise.
proc combine {change label first second want {joins {}} {at {}}} {
    lassign $first first_net first_polarity
    lassign $second second_net second_polarity
    if {$first_polarity != $second_polarity && $want} {
        if {$first_polarity} {
            set inputs [list A0 $first_net S $second_net]
        } else {
            set inputs [list A0 $second_net S $first_net]
        }
        return [list [add_gate $change $label mux2_2 $inputs $joins $at] 1]
    }
    if {$first_polarity != $second_polarity} {
        set second_net [add_gate $change ${label}_inv inv_2 [list A $second_net] $joins]
        set second_polarity $first_polarity
    }
    set gate [dict get {11 and2_2 10 nand2_2 01 nor2_2 00 or2_2} $first_polarity$want]
    return [list [add_gate $change $label $gate [list A $first_net B $second_net] $joins $at] $want]
}

# AND of a list of signals, level by level, with the last gate at the
# place given
proc and_tree {change label signals want {joins {}} {at {}}} {
    set level 0
    while {[llength $signals] > 2} {
        set next {}
        set index 0
        foreach {first second} $signals {
            if {$second eq ""} {
                lappend next $first
                continue
            }
            lappend next [combine $change ${label}_${level}_$index $first $second [expr {![lindex $first 1]}] $joins]
            incr index
        }
        set signals $next
        incr level
    }
    if {[llength $signals] == 1} {
        error "eco: and_tree needs two signals at least"
    }
    return [combine $change $label [lindex $signals 0] [lindex $signals 1] $want $joins $at]
}

proc polarity_value {signal} {
    global mask
    lassign $signal net polarity
    set value [net_value $net]
    return [expr {$polarity ? $value : ~$value & $mask}]
}

proc same_root {first second} {
    return [expr {[[trace_buffers $first] getName] eq [[trace_buffers $second] getName]}]
}

# Every routed net gets guides drawn from its own wires after each global
# route. The global router counts the other nets' wires as full tracks,
# and in run 26's ECO it sent untouched nets down to the die edge and back
# (net2638 from 1.0 mm to 2.4 mm, clknet_0_ring_clk from 1.9 mm to
# 3.1 mm). The detailed router followed those guides, rerouted 1,469 nets
# of revision A and left 15 of them over the antenna ratio.
source flow/guides.tcl
proc all_guides {} {
    set lines [gcell_lines]
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} {
            dict set guides [$net getName] [guide_boxes $net]
        } else {
            dict set guides [$net getName] [wire_guide_boxes $net $lines]
        }
    }
    return $guides
}
set earlier_guides [all_guides]

global_route -start_incremental

# Output capacitance limits at ss, from the slow Liberty file
proc output_limit {master} {
    global slow_lib liberty_text
    if {![info exists liberty_text]} {
        set file [open $slow_lib]
        set liberty_text [read $file]
        close $file
    }
    set start [string first "cell (\"$master\")" $liberty_text]
    set output [expr {$start < 0 ? -1 : [string first {direction : "output"} $liberty_text $start]}]
    if {$output < 0 || ![regexp -start $output {max_capacitance : ([0-9.]+)} $liberty_text -> limit]} {
        error "eco: no output capacitance limit for $master in $slow_lib"
    }
    return [expr {$limit * 1000.0}]
}

proc distance_um {first second} {
    global dbu
    return [expr {double(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / $dbu}]
}

proc span_um {places} {
    global dbu
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# det_only_hit: the detector-only hit counts on a recent line pair
set detector [register_of u_repair.u_detector.det_only_hit]
set detector_d [pin_net $detector D]
set detector_old [net_value $detector_d]
proc recent_word {} {
    global mask
    set deck_low [register_value u_repair.u_detector.late[5]]
    set deck_high [register_value u_repair.u_detector.late[6]]
    set recent 0
    for {set deck 0} {$deck < 4} {incr deck} {
        set select [expr {(($deck & 1) ? $deck_low : ~$deck_low) & (($deck & 2) ? $deck_high : ~$deck_high)}]
        set recent [expr {$recent | ($select & [register_value u_repair.u_history.g_deck\[$deck\].hist_recent])}]
    }
    return [expr {$recent & $mask}]
}
set recent_value [recent_word]
set recent [find_signal [list $detector_d] 6 $recent_value]
if {![llength $recent]} {
    puts "eco: no net carries recent, built from the history registers"
    set hist {}
    for {set deck 0} {$deck < 4} {incr deck} {
        lappend hist [find_net u_repair.u_history.g_deck\[$deck\].hist_recent]
    }
    set low [find_net u_repair.u_detector.late[5]]
    set pair_low [add_gate det_only_hit recent_01 mux2_2 [list A0 [lindex $hist 0] A1 [lindex $hist 1] S $low] [list $detector]]
    set pair_high [add_gate det_only_hit recent_23 mux2_2 [list A0 [lindex $hist 2] A1 [lindex $hist 3] S $low] [list $detector]]
    set recent [list [add_gate det_only_hit recent mux2_2 [list A0 $pair_low A1 $pair_high S [find_net u_repair.u_detector.late[6]]] [list $detector]] 1]
}
puts "eco: recent is [expr {[lindex $recent 1] ? "" : "the inverse of "}]net [[lindex $recent 0] getName]"
set detector_expected [expr {$detector_old & $recent_value & $mask}]

# A cell of the D net's cone whose output feeds nothing else may take one
# input from a tie net instead, where that gives the new function. In run
# 35 the AND gate sat at the nearest spare, 115 um from the D net's driver
# (an a211oi_1), and loaded it with 35.4 fF against 26.56 fF; the rewired
# input adds no load to the cone.
proc sole_load {net inst} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] && [$iterm getInst] ne $inst} {
            return 0
        }
    }
    return 1
}

proc combinational {inst} {
    return [expr {[$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL" && [llength [output_function [[$inst getMaster] getName] [output_pin $inst]]]}]
}

set cone {}
set detector_driver [[driver_of $detector_d] getInst]
if {[combinational $detector_driver] && [sole_load $detector_d $detector]} {
    lappend cone $detector_driver
    foreach iterm [$detector_driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [combinational [$driver getInst]] && [sole_load [$iterm getNet] $detector_driver]} {
            lappend cone [$driver getInst]
        }
    }
}
# Each trial runs on eight sets of random words
set saved_cuts [array get cut_value]
set rewire {}
foreach inst $cone {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach tie {LO HI} {
            set key [$inst getName]/[[$iterm getMTerm] getName]
            set found 1
            for {set round 0} {$round < 8 && $found} {incr round} {
                array unset cut_value
                array unset value_cache
                set expected [expr {[net_value $detector_d] & [recent_word]}]
                set pin_value($key) [expr {$tie eq "HI" ? $mask : 0}]
                array unset value_cache
                set found [expr {[net_value $detector_d] == $expected}]
                unset pin_value($key)
            }
            array unset cut_value
            array set cut_value $saved_cuts
            array unset value_cache
            if {$found} {
                set rewire [list $inst [[$iterm getMTerm] getName] $tie]
                break
            }
        }
        if {[llength $rewire]} break
    }
    if {[llength $rewire]} break
}

if {[llength $rewire]} {
    lassign $rewire inst pin tie
    set place [centre $inst]
    set best ""
    foreach spare [$block getInsts] {
        if {![regexp $spare_pattern [$spare getName] -> cluster] || [[$spare getMaster] getName] ne $tie_cell || [pin_net $spare $tie] eq "NULL"} continue
        set distance [distance_um $place [centre $spare]]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
            set best_cluster $cluster
        }
    }
    if {$best eq ""} {
        error "eco: no spare tie cell drives $tie"
    }
    set current_change det_only_hit
    connect_pin $inst $pin [pin_net $best $tie]
    lassign [centre $best] tie_x tie_y
    lappend rows [list det_only_hit tie_[string tolower $tie] [$best getName] $tie_cell $best_cluster \
        [format %.2f [expr {double($tie_x) / $dbu}]] [format %.2f [expr {double($tie_y) / $dbu}]] [format %.1f $best_distance]]
    incr used_count(det_only_hit)
    puts "eco: det_only_hit by [$inst getName]/$pin on the $tie net of [$best getName], [format %.0f $best_distance] um away"
} else {
    # The AND gate goes beside the weaker of its two drivers
    set weakest ""
    foreach net [list $detector_d [lindex $recent 0]] {
        set driver [[driver_of $net] getInst]
        set limit [output_limit [[$driver getMaster] getName]]
        if {$weakest eq "" || $limit < $weakest_limit} {
            set weakest $driver
            set weakest_limit $limit
        }
    }
    set detector_new [combine det_only_hit det_only_hit_d [list $detector_d 1] $recent 1 [list $detector] [centre $weakest]]
    connect_pin $detector D [lindex $detector_new 0]
}

# Scratch flags: sources
set status_write [register_of u_reg_file.status_write]
set write_strobe [find_net u_reg_file.status_write]
set read_word {}
set read_word_value $mask
for {set bit 0} {$bit < 8} {incr bit} {
    lappend read_word [list [find_net u_repair.u_history.read_word\[$bit\]] 1]
    set read_word_value [expr {$read_word_value & [register_value u_repair.u_history.read_word\[$bit\]]}]
}
set read_done [register_value u_repair.u_history.read_done]
set done_deck_low [register_value u_repair.u_history.read_done_deck[0]]
set done_deck_high [register_value u_repair.u_history.read_done_deck[1]]

# The history word of deck d loads through a clock gate whose enable is
# read_done && read_done_deck == d, the same condition the flag sets on
set enables {}
set gates {}
for {set deck 0} {$deck < 4} {incr deck} {
    set history_register [register_of u_repair.u_history.g_deck\[$deck\].hist_recent]
    set enable [gate_enable $history_register]
    lappend gates [[driver_of [trace_buffers [pin_net $history_register CLK]]] getInst]
    set expected [expr {$read_done & (($deck & 1) ? $done_deck_low : ~$done_deck_low) & (($deck & 2) ? $done_deck_high : ~$done_deck_high) & $mask}]
    if {[net_value $enable] != $expected} {
        error "eco: the clock gate enable [$enable getName] of deck $deck is not read_done && read_done_deck == $deck"
    }
    lappend enables $enable
}

# Address 0x0F and the access strobe, from the status write strobe and
# the low status bits' read data. An eight-bit decode is true in one
# random word of 256, so on random words alone it looks like any net that
# is almost always zero or one: run 32 took _21185_, a read-data gate of
# status bit 4, for the address, and ring_ack_data[19:16] failed the
# equivalence check. Half the bit positions of the address registers
# therefore hold 0x0F.
set address_hits [expr {(int(rand() * 2147483648) << 31) | int(rand() * 2147483648)}]
for {set bit 0} {$bit < 8} {incr bit} {
    set word [expr {(int(rand() * 2147483648) << 31) | int(rand() * 2147483648)}]
    set cut_value([[find_net ring_hold_address\[$bit\]] getName]) [expr {($bit < 4 ? $word | $address_hits : $word & ~$address_hits) & $mask}]
}
array unset value_cache
set address_value $mask
for {set bit 0} {$bit < 8} {incr bit} {
    set address [register_value ring_hold_address\[$bit\]]
    set address_value [expr {$address_value & ($bit < 4 ? $address : ~$address)}]
}
set address_value [expr {$address_value & $mask}]
set access_value [expr {[register_value u_reg_file.req_sync] & ~[register_value ring_ack] & $mask}]
set read_roots [list [pin_net $status_write D]]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend read_roots [pin_net [register_of ring_ack_data\[$bit\]] D]
}
set address_signal [find_signal $read_roots 8 $address_value]
set access_signal [find_signal $read_roots 8 $access_value]
if {![llength $address_signal]} {
    puts "eco: no net decodes address 0x0F, built from the address registers"
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits [list [find_net ring_hold_address\[$bit\]] [expr {$bit < 4}]]
    }
    set address_signal [and_tree scratch_flag address [lsort -index 1 -integer -decreasing $bits] 1 [list $status_write]]
}
if {![llength $access_signal]} {
    error "eco: no net carries the access strobe req_sync && !ack"
}
foreach {name signal} [list address $address_signal access $access_signal] {
    puts "eco: $name is [expr {[lindex $signal 1] ? "" : "the inverse of "}]net [[lindex $signal 0] getName]"
}

# Scratch flags: one spare flop each, on the clock leaf, reset and chain of
# the status register. A flag has three long wires: its deck's history
# clock-gate enable, which gains the flag's next-state gate as a load, the
# keep wire from the write-data register and the next-state wire to the read
# register. Each flag takes the free flop whose longest wire is the
# smallest share of its driver's limit, with wires at 0.25 fF/um, about
# what run 19's ECO nets measured with coupling. Flags at the flop nearest
# each clock gate (run 19) left deck 2's next-state net 480 um long, at 148
# to 194 fF against 187.7 fF, while decks 0 and 1, whose enables have nor3_4
# drivers (91.6 fF), cannot move far from their gates (run 13: 104 to
# 106 fF with the flags 200 um east). Only its own next-state gate reads the
# Q pin, since the read-back takes the next-state net.
set wire_fF_per_um 0.25
set keep_limit [output_limit sky130_fd_sc_hd__nand2_2]
set next_limit [output_limit sky130_fd_sc_hd__a22o_2]
set flags {}
set read_backs {}
for {set deck 0} {$deck < 4} {incr deck} {
    set read_back [register_of ring_ack_data\[[expr {16 + $deck}]\]]
    set hold_register [register_of ring_hold_data\[[expr {16 + $deck}]\]]
    set enable [lindex $enables $deck]
    set enable_driver [[driver_of $enable] getInst]
    set enable_limit [output_limit [[$enable_driver getMaster] getName]]
    set enable_places [lmap iterm [$enable getITerms] {centre [$iterm getInst]}]
    set best ""
    foreach flop $pool(sky130_fd_sc_hd__sdfrtp_1) {
        if {![same_root [pin_net $flop RESET_B] [pin_net $status_write RESET_B]] || ![same_root [pin_net $flop CLK] [pin_net $status_write CLK]]} continue
        set place [centre $flop]
        set share [tcl::mathfunc::max \
            [expr {[span_um [concat $enable_places [list $place]]] * $wire_fF_per_um / $enable_limit}] \
            [expr {[distance_um $place [centre $hold_register]] * $wire_fF_per_um / $keep_limit}] \
            [expr {[distance_um $place [centre $read_back]] * $wire_fF_per_um / $next_limit}]]
        if {$best eq "" || $share < $best_share} {
            set best $place
            set best_share $share
        }
    }
    if {$best eq ""} {
        error "eco: no free spare flop on the clock and reset of u_reg_file.status_write"
    }
    set flop [pick_spare scratch_flag scratch_flag_$deck sdfrtp_1 $best]
    puts "eco: scratch_flag\[$deck\] at [$flop getName], longest wire about [format %.0f [expr {100 * $best_share}]]% of its driver's limit"
    lappend flags $flop
    lappend read_backs $read_back
}

# Set: a history read of deck d that returns 0xFF. The last gate of the
# AND sits at the read register nearest the flags. Placed by its inputs in
# run 12, it landed at the far end of the word and drove 205.6 fF against
# its 189.5 fF limit.
set flag_place [mean_place [lmap flop $flags {centre $flop}]]
set nearest_bit ""
foreach signal $read_word {
    set place [net_place [lindex $signal 0]]
    set distance [expr {abs([lindex $place 0] - [lindex $flag_place 0]) + abs([lindex $place 1] - [lindex $flag_place 1])}]
    if {$nearest_bit eq "" || $distance < $nearest_distance} {
        set nearest_bit $place
        set nearest_distance $distance
    }
}
set word_full [and_tree scratch_flag word_full $read_word 1 {} $nearest_bit]

# The flags sit 500 to 700 um from the read registers, more than the AND
# gate's 189.5 fF allows at 0.25 fF/um, so a spare buffer two thirds of the
# way along takes the flags' end
set buffer_place [list [expr {round([lindex $nearest_bit 0] + 2.0 * ([lindex $flag_place 0] - [lindex $nearest_bit 0]) / 3)}] \
    [expr {round([lindex $nearest_bit 1] + 2.0 * ([lindex $flag_place 1] - [lindex $nearest_bit 1]) / 3)}]]
set word_full [list [add_gate scratch_flag word_full_buffer buf_2 [list A [lindex $word_full 0]] {} $buffer_place] 1]

# Clear: a status write of one to bit 16 + d; set wins. The keep gates
# read the write strobe through a spare buffer beside its register, since
# that sdfrtp_1 already drives revision A's own clear gates (run 16: 116 fF
# against 115.4 fF with the four keep gates on its Q net). Each keep gate
# sits beside its write-data register, whose weak flop could not also drive
# a wire to the flags (run 19: ring_hold_data[18] at 109.4 fF against
# 102.5 fF); the gate's own output takes the long wire.
set strobe [add_gate scratch_flag status_write_buffer buf_2 [list A $write_strobe] {} [centre $status_write]]

# Each keep gate takes the free nand2_2 within 130 um of its write-data
# register that lies nearest its flag, the farthest flag first. The spare
# nearest the register alone put deck 3's gate 120 um east of it, on the
# far side from the flag, and its wire was 864 um long (206.8 fF against
# 184 fF in run 26's trials).
set keep_places [dict create]
set order [lsort -real -decreasing -index 1 [lmap deck {0 1 2 3} {
    list $deck [distance_um [centre [register_of ring_hold_data\[[expr {16 + $deck}]\]]] [centre [lindex $flags $deck]]]
}]]
set taken {}
foreach pair $order {
    set deck [lindex $pair 0]
    set hold_place [centre [register_of ring_hold_data\[[expr {16 + $deck}]\]]]
    set flag_place_deck [centre [lindex $flags $deck]]
    set best ""
    foreach inst $pool(sky130_fd_sc_hd__nand2_2) {
        if {$inst in $taken} continue
        set place [centre $inst]
        set reach [distance_um $hold_place $place]
        set cost [expr {$reach <= 130 ? [distance_um $place $flag_place_deck] : 1e6 + $reach}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    lappend taken $best
    dict set keep_places $deck [centre $best]
}

set nexts {}
for {set deck 0} {$deck < 4} {incr deck} {
    set flop [lindex $flags $deck]
    set flag [pin_net $flop Q]
    set hold_bit [find_net ring_hold_data\[[expr {16 + $deck}]\]]
    set keep [add_gate scratch_flag scratch_keep_$deck nand2_2 [list A $strobe B $hold_bit] {} [dict get $keep_places $deck]]
    set next [add_gate scratch_flag scratch_next_$deck a22o_2 [list A1 $flag A2 $keep B1 [lindex $enables $deck] B2 [lindex $word_full 0]] {} [centre $flop]]
    connect_pin $flop D $next

    # A next-state wire longer than the gate can drive gets a spare buffer
    # a quarter of the way to the read register. In run 35 flag 1 sat
    # 730 um from its read register, where its enable's driver holds it,
    # and its next-state net measured 195.4 fF against 187.7 fF and broke
    # the antenna ratio at the flag's D pin on its met3 trunk (6,115
    # against 3,126 with two diodes). The short first part keeps the D pin
    # within the ratio, and the buffer drives the rest.
    set read_place [centre [lindex $read_backs $deck]]
    set next_load [expr {[distance_um [centre $flop] $read_place] * $wire_fF_per_um}]
    if {$next_load > 0.7 * $next_limit} {
        lassign [centre $flop] flop_x flop_y
        set buffer_place [list [expr {round($flop_x + ([lindex $read_place 0] - $flop_x) / 4.0)}] [expr {round($flop_y + ([lindex $read_place 1] - $flop_y) / 4.0)}]]
        set next [add_gate scratch_flag scratch_next_buffer_$deck buf_2 [list A $next] {} $buffer_place]
        puts "eco: scratch_flag\[$deck\] next state about [format %.0f $next_load] fF to its read register, buffered"
    }
    lappend nexts $next
}

# Read data: bits 19:16 of address 0x0F, the flags' next state; ack_data
# loads on access and keeps otherwise. The gate sits at its read register,
# since the register's own D net has a weak driver (run 13's trials: 53.2 fF
# against 47.6 fF with the gate 100 um west).
#
# With its two inputs in opposite polarities the select is a mux2_2 (limit
# 187 fF); a nor2_2 drove the four read gates with 111 fF against 86.07 fF
# in run 26's trials. Where both come inverted, an inv_2 beside the
# address's driver turns the address round.
if {[lindex $access_signal 1] == [lindex $address_signal 1]} {
    set address_net [lindex $address_signal 0]
    set address_inverse [add_gate scratch_flag address_inverse inv_2 [list A $address_net] {} [centre [[driver_of $address_net] getInst]]]
    set address_signal [list $address_inverse [expr {![lindex $address_signal 1]}]]
}

# A select input whose driver cannot take the wire to the read registers
# as well gets a spare buf_2 beside that driver. In trial 9 the address
# decode's own gate drove 64.57 fF against its 50.36 fF limit once the
# mux at the read registers was on its net.
set select_place [mean_place [lmap register $read_backs {centre $register}]]
foreach name {access address} {
    set signal [set ${name}_signal]
    set net [lindex $signal 0]
    set driver [[driver_of $net] getInst]
    set limit [output_limit [[$driver getMaster] getName]]
    set places [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
    set load [expr {[span_um [concat $places [list $select_place]]] * $wire_fF_per_um}]
    puts "eco: $name driver [$driver getName] ([[$driver getMaster] getName]) about [format %.0f $load] fF with the select against [format %.1f $limit] fF"
    if {$load > 0.8 * $limit} {
        set buffered [add_gate scratch_flag ${name}_buffer buf_2 [list A $net] {} [centre $driver]]
        set ${name}_signal [list $buffered [lindex $signal 1]]
    }
}
set read_select [combine scratch_flag read_select $access_signal $address_signal 1 $read_backs]
set read_old {}
for {set deck 0} {$deck < 4} {incr deck} {
    set read_back [lindex $read_backs $deck]
    set old [pin_net $read_back D]
    lappend read_old [net_value $old]
    set new [add_gate scratch_flag read_data_[expr {16 + $deck}] a22o_2 [list A1 [lindex $read_select 0] A2 [lindex $nexts $deck] B1 $old B2 $old] {} [centre $read_back]]
    connect_pin $read_back D $new
}

# The patched cones against the revision B equations, on fresh values
array unset value_cache
set faults {}
if {[net_value [pin_net $detector D]] != ($detector_old & $recent_value)} {
    lappend faults "det_only_hit D is not det_hit && !late_rf_hit && recent"
}
for {set deck 0} {$deck < 4} {incr deck} {
    set flop [lindex $flags $deck]
    set flag [net_value [pin_net $flop Q]]
    set clear [expr {[register_value u_reg_file.status_write] & [register_value ring_hold_data\[[expr {16 + $deck}]\]]}]
    set full [expr {$read_done & (($deck & 1) ? $done_deck_low : ~$done_deck_low) & (($deck & 2) ? $done_deck_high : ~$done_deck_high) & $read_word_value}]
    set next [expr {($flag & ~$clear | $full) & $mask}]
    if {[net_value [pin_net $flop D]] != $next} {
        lappend faults "scratch_flag\[$deck\] D is not the set and clear equation"
    }
    if {[net_value [pin_net [lindex $read_backs $deck] D]] != (([lindex $read_old $deck] | ($access_value & $address_value & $next)) & $mask)} {
        lappend faults "ring_ack_data\[[expr {16 + $deck}]\] D does not read back the next state of scratch_flag\[$deck\]"
    }
}
if {[llength $faults]} {
    error "eco: patched logic is wrong:\n[join $faults \n]"
}

foreach change {det_only_hit scratch_flag} {
    puts "eco: $change uses $used_count($change) spare cells"
    if {$used_count($change) > $spare_limit} {
        error "eco: $change needs $used_count($change) spare cells, more than $spare_limit"
    }
}

# The nets that lost a pin lose their wires. The router routes a net that
# only gained a pin again by itself, and leaves every other net as revision
# A has it unless its own windows need the room. Nets on pins with several
# ports (RESET_B of sdfrtp) keep their wires too, so that revision A's
# capacitance stays where it was, and the retry below covers DRT-1231.
#
# A net whose pin had no access point in an earlier attempt of this stage
# loses its wires here as well. The stage starts again from the database
# for that, since a second route within one session can stall at a few
# hundred violations (314 from the tenth iteration in run 36).
set unroute_file $build_dir/eco_unroute.txt
if {[file exists $unroute_file]} {
    set file [open $unroute_file]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} {
            error "eco: $unroute_file names no net $name"
        }
        puts "eco: $name is routed again, after DRT-1231 in an earlier attempt"
        dict set touched $name 1
        dict set lost $name 1
    }
    close $file
}
set destroyed 0
dict for {name _} $lost {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] touched nets, $destroyed lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
restore_guides $earlier_guides {li1 met1 met2 met3 met4} 1

# Guides that keep each load's gate off the long wires below met4: a met3
# trunk in a band of three gcell rows and a met4 leg from the band to each
# load and to the source where it lies outside the band. The band lies up
# to eight rows from every load's row, as far as the macros allow, and
# never nearer than three. A load more than twelve rows from the band gets
# a met2 riser from the band to three rows short of it, and its met4 leg
# starts there. Up to met3 a load's gate then sees only its own gcell's
# wires, and at met4 the whole net is joined to the driver's diffusion with
# only short legs on met4.
#
# The router treats guides as a cost, not a bound. With one free row
# between band and load it joins them by a short met2 jog instead of the
# met4 leg, and the load's gate takes the whole trunk on met3. About 280 um
# of met3 on one buf_2 input is over the ratio even with the driver's
# diffusion, and a spare diode raises the limit by only about 175.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc gcell_index {lines value} {
    set index 0
    for {set next 1} {$next < [llength $lines] - 1} {incr next} {
        if {[lindex $lines $next] > $value} break
        set index $next
    }
    return $index
}

proc over_macro {x0 y0 x1 y1} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            return 1
        }
    }
    return 0
}

proc safe_boxes {source loads lines} {
    lassign $lines grid_x grid_y
    set rows [expr {[llength $grid_y] - 1}]
    set columns [expr {[llength $grid_x] - 1}]
    set source_column [gcell_index $grid_x [lindex $source 0]]
    set source_row [gcell_index $grid_y [lindex $source 1]]
    set load_cells [lmap load $loads {list [gcell_index $grid_x [lindex $load 0]] [gcell_index $grid_y [lindex $load 1]]}]
    set all_columns [concat $source_column [lmap cell $load_cells {lindex $cell 0}]]
    set low_column [tcl::mathfunc::min {*}$all_columns]
    set high_column [tcl::mathfunc::max {*}$all_columns]

    # Nearest band to the source that clears every macro and lies as far
    # from every load's row as the macros allow, from eight rows down to three
    set trunk_row ""
    foreach gap {8 7 6 5 4 3} {
        for {set step 0} {$step <= 40 && $trunk_row eq ""} {incr step} {
            foreach row [lsort -integer -unique [list [expr {$source_row - $step}] [expr {$source_row + $step}]]] {
                if {$row < 1 || $row > $rows - 2} continue
                set clear 1
                foreach cell $load_cells {
                    if {abs([lindex $cell 1] - $row) < $gap} {
                        set clear 0
                    }
                }
                if {$clear && ![over_macro [lindex $grid_x $low_column] [lindex $grid_y [expr {$row - 1}]] [lindex $grid_x [expr {$high_column + 1}]] [lindex $grid_y [expr {$row + 2}]]]} {
                    set trunk_row $row
                    break
                }
            }
        }
        if {$trunk_row ne ""} break
    }
    set safe 1
    if {$trunk_row eq ""} {
        set trunk_row [expr {min(max($source_row, 1), $rows - 2)}]
        set safe 0
    }

    set boxes [list [list met3 $low_column [expr {$trunk_row - 1}] $high_column [expr {$trunk_row + 1}]]]
    set ends [list [list $source_column $source_row 1]]
    foreach cell $load_cells {
        lappend ends [list {*}$cell 0]
    }
    foreach end $ends {
        lassign $end column row is_source
        foreach layer {li1 met1 met2 met3 met4} {
            lappend boxes [list $layer $column $row $column $row]
        }
        if {$is_source && abs($row - $trunk_row) <= 1} continue
        set left [expr {max($column - 1, 0)}]
        set right [expr {min($column + 1, $columns - 1)}]

        # A far load's leg lands three rows from it on a met2 riser from
        # the band, so that at met4 each load adds about 20 um, not its
        # whole distance from the band. No other load may lie on or beside
        # the riser, which would join it below met4.
        set landing $trunk_row
        if {!$is_source && abs($row - $trunk_row) > 12} {
            set landing [expr {$row + ($trunk_row > $row ? 3 : -3)}]
            set low [expr {min($landing, $trunk_row - 1)}]
            set high [expr {max($landing, $trunk_row + 1)}]
            foreach cell $load_cells {
                lassign $cell other_column other_row
                if {($other_column != $column || $other_row != $row) && abs($other_column - $column) <= 2 && $other_row >= $low - 1 && $other_row <= $high + 1} {
                    set landing $trunk_row
                }
            }
            if {$landing != $trunk_row} {
                lappend boxes [list met2 $left $low $right $high]
                lappend boxes [list met3 $left $landing $right $landing]
            }
        }
        lappend boxes [list met4 $left [expr {min($row, $landing - 1)}] $right [expr {max($row, $landing + 1)}]]
    }

    # Gcell indices to coordinates
    set result {}
    foreach box [lsort -unique $boxes] {
        lassign $box layer x0 y0 x1 y1
        lappend result [list $layer [lindex $grid_x $x0] [lindex $grid_y $y0] [lindex $grid_x [expr {$x1 + 1}]] [lindex $grid_y [expr {$y1 + 1}]]]
    }
    return [list $safe $result]
}

proc add_guides {net boxes} {
    set tech [ord::get_db_tech]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

proc load_places {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y]
        }
    }
    return $loads
}

proc planned_guides {net lines} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        lassign [net_place $net] x y
    } else {
        lassign [$driver getAvgXY] ok x y
    }
    lassign [safe_boxes [list $x $y] [load_places $net] $lines] safe boxes
    if {!$safe} {
        puts "eco: no trunk band clears every load of [$net getName]"
    }
    $net clearGuides
    add_guides $net $boxes
}

set lines [gcell_lines]
set planned 0
foreach net [$block getNets] {
    if {[string match revb_* [$net getName]]} {
        planned_guides $net $lines
        incr planned
    }
}
puts "eco: $planned new nets on planned guides"

# A net of A that gained a load keeps the guides of its own wires, and
# the new load joins them by the same trunk and legs, from the nearest
# point of those guides. The patch that restore_guides gives such a pin
# covers every layer between it and the net, which lets a long met3 run
# go straight into the new gate.
set branches 0
dict for {name pins} $gained {
    if {[string match revb_* $name] || ![dict exists $earlier_guides $name]} continue
    set net [$block findNet $name]
    set old_boxes [dict get $earlier_guides $name]
    if {$net eq "NULL" || ![llength $old_boxes]} continue
    $net clearGuides
    foreach box $old_boxes {
        lassign $box layer via_layer x0 y0 x1 y1
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    foreach pin $pins {
        lassign $pin inst pin_name
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne $net} continue
        lassign [$iterm getAvgXY] ok x y
        set best ""
        set best_distance 1e18
        foreach box $old_boxes {
            lassign $box layer via_layer x0 y0 x1 y1
            set nx [expr {min(max($x, $x0), $x1 - 1)}]
            set ny [expr {min(max($y, $y0), $y1 - 1)}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $nx $ny]
            }
        }
        if {$best_distance == 0} {
            lassign $lines grid_x grid_y
            lassign [gcell_span $grid_x $x $x] x0 x1
            lassign [gcell_span $grid_y $y $y] y0 y1
            add_guides $net [lmap layer {li1 met1 met2 met3} {list $layer $x0 $y0 $x1 $y1}]
            continue
        }
        lassign [safe_boxes $best [list [list $x $y]] $lines] safe boxes
        if {!$safe} {
            puts "eco: no trunk band clears the new load [$inst getName]/$pin_name of $name"
        }
        add_guides $net $boxes
        incr branches
    }
}
puts "eco: $branches new loads of revision A's nets on planned branches"

# A pin that the router finds without access point (DRT-1231) is on a net
# that was not touched. Its net is written down for the next attempt, which
# the make target starts.
set drc_report $build_dir/eco_drc.rpt
set route_log $build_dir/eco_route.log
if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -verbose 1]} message]} {
    set file [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        error $message
    }
    set file [open $unroute_file a]
    foreach {line pin_name} $pins {
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no cell for $pin_name"
        }
        set net [pin_net $inst [string range $pin_name [expr {$split + 1}] end]]
        puts $file [$net getName]
        puts "eco: DRT-1231 on $pin_name, net [$net getName] is left for the next attempt"
    }
    close $file
    error "eco: DRT-1231, the stage must start again"
}
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {violation type} [read $file]]
    close $file
}
puts "eco: $violations routing violations"
# The first route, kept for a look at the new nets' wiring
write_db $build_dir/eco_first_route.odb

# Nets over the antenna ratio, from a check of the whole block, since the
# router's windows also move wires of nets that the ECO did not touch (in
# run 20's trials a tag register's net in the west). Jumpers
# (repair_antennas -jumper_only) insert none on this database (run 19, two
# rounds).
proc antenna_net_list {} {
    global build_dir
    set file_name $build_dir/eco_antenna_all.rpt
    file delete $file_name
    check_antennas -report_file $file_name
    if {![file exists $file_name]} {
        error "eco: check_antennas wrote no report"
    }
    set file [open $file_name]
    set nets {}
    set net ""
    while {[gets $file line] >= 0} {
        regexp {^Net: +(\S+)} $line -> net
        if {[string match "*VIOLATED*" $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $file
    return $nets
}

set antenna_nets [antenna_net_list]
puts "eco: [llength $antenna_nets] nets break the antenna rule: $antenna_nets"

# A net over the ratio that is not yet on planned guides as a whole is
# routed again on them, which costs no spare cell. A net that is still over
# on planned guides gets a spare diode of the nearest cluster at the gate
# pin that breaks the rule, where its driver can take the diode at 80% of
# its limit (wire at 0.25 fF/um, the diode wire counted from the gate pin),
# and is routed again. The diode counts with the change whose net it
# serves; nets that the router only moved count as antenna_only.
proc input_capacitance {master pin} {
    global slow_lib liberty_text
    output_limit $master
    set start [string first "cell (\"$master\")" $liberty_text]
    set next [string first "cell (" $liberty_text [expr {$start + 1}]]
    set at [string first "pin (\"$pin\")" $liberty_text $start]
    if {$at < 0 || ($next >= 0 && $at > $next) || ![regexp -start $at {capacitance : ([0-9.]+)} $liberty_text -> value]} {
        error "eco: no capacitance for $master/$pin in $slow_lib"
    }
    return [expr {$value * 1000.0}]
}

proc load_estimate {net} {
    global dbu
    set load 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [expr {$load + [input_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set load [expr {$load + 0.25 * [wire_length_um $wire]}]
    }
    return $load
}

# Length of a wire from its path points. dbWire getLength returns a
# pointer, not a number, in this build's Tcl interface (run 42).
proc wire_length_um {wire} {
    global dbu
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($length) / $dbu}]
}

proc nearest_spare {master place} {
    global pool
    set master sky130_fd_sc_hd__$master
    set best NULL
    set best_distance 0
    if {[info exists pool($master)]} {
        foreach inst $pool($master) {
            set distance [distance_um [centre $inst] $place]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}
proc antenna_pins {name} {
    global build_dir
    set file_name $build_dir/eco_antenna_net.rpt
    file delete $file_name
    check_antennas -net $name -report_file $file_name
    if {![file exists $file_name]} {
        error "eco: check_antennas wrote no report for $name"
    }
    set file [open $file_name]
    set pins {}
    set pin ""
    while {[gets $file line] >= 0} {
        regexp {^ *Pin: +(\S+)} $line -> pin
        if {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

set diodes 0
set planned_nets {}
foreach net [$block getNets] {
    if {[string match revb_* [$net getName]]} {
        lappend planned_nets [$net getName]
    }
}
for {set attempt 1} {$attempt <= 4 && [llength $antenna_nets]} {incr attempt} {
    set rerouted {}
    foreach name $antenna_nets {
        set net [$block findNet $name]
        set pins [antenna_pins $name]
        if {![llength $pins]} {
            puts "eco: $name is over the ratio but its report names no pin"
            continue
        }
        set pin_name [lindex $pins 0]
        set split [string last / $pin_name]
        set gate [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$gate eq "NULL"} {
            error "eco: no cell for $pin_name"
        }
        lassign [[$gate findITerm [string range $pin_name [expr {$split + 1}] end]] getAvgXY] ok x y
        set change [expr {[dict exists $net_change $name] ? [dict get $net_change $name] : "antenna_only"}]
        if {$name ni $planned_nets} {
            planned_guides $net $lines
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend planned_nets $name
            lappend rerouted $name
            puts "eco: $name ($change) routed again on planned guides"
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
            puts "eco: $name keeps its antenna violation: its driver [[$driver getInst] getName] is an SRAM, whose output has no capacitance limit at ss"
            continue
        }
        lassign [nearest_spare diode_2 [list $x $y]] candidate distance
        set limit [expr {$driver eq "NULL" ? 1e9 : [output_limit [[[$driver getInst] getMaster] getName]]}]
        set load [expr {[load_estimate $net] + [input_capacitance sky130_fd_sc_hd__diode_2 DIODE] + 0.25 * $distance}]
        if {$candidate ne "NULL" && $load > 0.8 * $limit} {
            puts "eco: $name keeps its antenna violation: its driver cannot take a diode ([format %.1f $load] against [format %.2f $limit] fF)"
            continue
        }
        if {[catch {pick_spare $change antenna_$name diode_2 [list $x $y]} diode]} {
            puts "eco: $name keeps its antenna violation: $diode"
            continue
        }
        set tie_net [pin_net $diode DIODE]
        connect_pin $diode DIODE $net
        foreach changed [list $net $tie_net] {
            if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        lappend rerouted $name
        incr diodes
        puts "eco: spare diode [$diode getName] on $name at $pin_name ($change)"
    }
    if {![llength $rerouted]} break
    set earlier_guides [all_guides]
    global_route -allow_congestion -congestion_report_file $build_dir/eco_antenna_congestion.rpt
    restore_guides $earlier_guides {li1 met1 met2 met3 met4} 1
    detailed_route -output_drc $drc_report -droute_end_iter 64 -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all -line {violation type} [read $file]]
        close $file
    }
    puts "eco: $violations routing violations after antenna round $attempt"
    set antenna_nets [antenna_net_list]
}
puts "eco: $diodes spare diodes connected, [llength $antenna_nets] nets break the antenna rule [lrange $antenna_nets 0 9]"

# Spare cells per change, diodes included
foreach change [lsort [array names used_count]] {
    puts "eco: $change uses $used_count($change) spare cells in all"
}
set report [open $build_dir/eco_spares.rpt w]
puts $report "# change\tsignal\tcell\tmaster\tcluster\tx_um\ty_um\tdistance_um"
foreach row $rows {
    puts $report [join $row \t]
}
close $report

global_connect

# Every cell, fill and taps too, where it was
set moved {}
set end_states [cell_states]
dict for {name state} $start_states {
    if {![dict exists $end_states $name]} {
        lappend moved "$name removed"
    } elseif {[lrange [dict get $end_states $name] 0 2] ne [lrange $state 0 2]} {
        lappend moved "$name changed"
    }
}
foreach name [dict keys $end_states] {
    if {![dict exists $start_states $name]} {
        lappend moved "$name added"
    }
}
if {[llength $moved]} {
    error "eco: cells changed: [lrange $moved 0 9]"
}

# Slew and capacitance are checked on this database's extraction in the
# next stage (flow/eco_revb_limits.tcl), which writes the final views
write_db $build_dir/eco.odb

if {$violations} {
    error "eco: detailed routing left $violations violations, see $drc_report"
}
puts "eco: [expr {[clock seconds] - $start_time}] s"
