# Clock network power at tt from the routed database, an estimate at the default switching activity
source flow/setup.tcl
source flow/checks.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : "$build_dir/clock_power.tsv"}]
file delete $report_file
set corners [sta::scenes]
if {$corners ne "typical"} {
    error "clock power: load the typical corner alone (TIMING_CORNERS=typical), not [join $corners { and }]"
}
if {![info exists ::env(SPEF_TYPICAL)] || ![file exists $::env(SPEF_TYPICAL)]} {
    error "clock power: SPEF_TYPICAL must name the typical extraction of $database"
}
read_db $database
set_parasitics
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner typical $::env(SPEF_TYPICAL)

# Power groups; every figure is in watts
tee -variable text {report_power -corner typical -digits 6}
set groups [dict create]
set number {([-0-9.eE+]+)}
foreach {line name internal switching leakage total} [regexp -all -inline -line "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" $text] {
    dict set groups $name [list $internal $switching $leakage $total]
}
foreach name {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $name]} {
        error "clock power: report_power gave no $name row"
    }
}
set file [open $report_file w]
puts $file "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
dict for {name figures} $groups {
    puts $file [join [list $name {*}[lmap value $figures {format %.3f [expr {$value * 1e3}]}]] "\t"]
}
close $file
lassign [dict get $groups Clock] internal switching leakage total
puts [format "clock power: %.3f mW at tt (internal %.3f, switching %.3f, leakage %.4f), %.3f mW in all; default activity, an estimate" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {[lindex [dict get $groups Total] 3] * 1e3}]]
