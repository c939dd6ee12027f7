# Scan flop swap and chain stitching on the database

# Every plain flop becomes its scan twin (sky130 names it with a leading s),
# keeping its instance name; SCE goes to the scan enable port.
proc swap_scan_flops {enable_port} {
    global scan_flop_prefix
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base]} {
            lappend flops [list $inst $base]
        }
    }
    foreach item $flops {
        lassign $item inst base
        set scan_master [$db findMaster $scan_flop_prefix$base]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [[$inst getMaster] getName]"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
    }
    return [llength $flops]
}

# Clock root of a register: through buffers, inverters and clock gates to a port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input NULL
        foreach name {CLK A} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flop that a synchronizer's first stage feeds, so the chain keeps the pair together
proc second_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
        return NULL
    }
    return [$loads getInst]
}

# Eight chains, ordered west to east and in a snake over 50 um bands inside
# each chain. Registers on ring_clk lead the last chain, behind a lockup
# latch on ring_clk. Synchronizer stages stay adjacent, so no chain
# ends on a first stage.
proc stitch_scan_chains {chain_count core_clock ring_clock lockup_master} {
    global scan_flop_prefix
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {50 * $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "${scan_flop_prefix}df*" [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    # Units: single flops, or a synchronizer's stages in order
    set taken [dict create]
    set follower [dict create]
    foreach inst $flops {
        if {[regexp {stage1} [$inst getName]]} {
            set next [second_stage $inst]
            if {$next ne "NULL"} {
                dict set follower $inst $next
                dict set taken $next 1
            }
        }
    }
    set units(core) {}
    set units(ring) {}
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        set unit [list $inst]
        if {[dict exists $follower $inst]} {
            lappend unit [dict get $follower $inst]
        }
        set root [clock_root $inst]
        if {$root eq $core_clock} {
            set domain core
        } elseif {$root eq $ring_clock} {
            set domain ring
        } else {
            error "[$inst getName] is clocked from '$root'"
        }
        lassign [inst_location $inst] x y
        lappend units($domain) [list $x $y $unit]
    }

    set total [llength $flops]
    set ring_count 0
    foreach item $units(ring) {
        incr ring_count [llength [lindex $item 2]]
    }

    # Split the core flops west to east into chains of equal length
    set sorted [lsort -integer -index 0 $units(core)]
    # The ring_clk registers always lead the last chain, whose scan_in the SDC times on ring_clk
    set ring_chain [expr {$chain_count - 1}]

    # Chain lengths differ by one at most: where a synchronizer pair does not
    # fit the remaining count, the next single flop is taken instead.
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set want [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        if {$chain == $ring_chain} {
            set want [expr {$want - $ring_count}]
        }
        set members {}
        while {$want > 0 && [llength $sorted]} {
            set index 0
            while {$index < [llength $sorted] && [llength [lindex $sorted $index 2]] > $want} {
                incr index
            }
            if {$index == [llength $sorted]} break
            set item [lindex $sorted $index]
            set sorted [lreplace $sorted $index $index]
            lappend members $item
            incr want -[llength [lindex $item 2]]
        }
        lappend chains $members
    }
    if {[llength $sorted]} {
        lset chains end [concat [lindex $chains end] $sorted]
    }

    set scan_in_nets {}
    set lockups 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # Snake over bands of y
        set ordered {}
        foreach item [lindex $chains $chain] {
            lassign $item x y unit
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key $unit]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        set sequence {}
        if {$chain == $ring_chain} {
            foreach item [lsort -integer -index 1 [lsort -integer -index 0 $units(ring)]] {
                set sequence [concat $sequence [lindex $item 2]]
            }
        }
        set ring_length [llength $sequence]
        foreach item $ordered {
            set sequence [concat $sequence [lindex $item 2]]
        }

        # scan_in to the first flop
        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_term connect $in_net
        }
        set previous $in_net
        set position 0
        foreach inst $sequence {
            if {$position == $ring_length && $ring_length > 0} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
                set ring_root_net [[[lindex $sequence [expr {$ring_length - 1}]] findITerm CLK] getNet]
                [$latch findITerm GATE_N] connect $ring_root_net
                [$latch findITerm D] connect $previous
                set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $latch_net
                lassign [inst_location $inst] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous $latch_net
                incr lockups
            }
            [$inst findITerm SCD] connect $previous
            set q_net [[$inst findITerm Q] getNet]
            if {$q_net eq "NULL"} {
                set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $q_net
            }
            set previous $q_net
            incr position
        }

        # Last Q to scan_out, in place of the tie that held it low
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set iterms [$old_net getITerms]
            if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
                set tie [[lindex $iterms 0] getInst]
                [lindex $iterms 0] disconnect
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        puts "scan chain $chain: [llength $sequence] flops"
    }
    return $lockups
}
