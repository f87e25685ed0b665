#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# vt_mix.tcl          SLVT share of a netlist or placed design
# ------------------------------------------------------------------

set limit 35.0

lassign $argv design
if {$design eq "" || ![file readable $design]} {
    puts stderr "vt_mix.tcl: no readable netlist or DEF given ($design)"
    exit 2
}

# Cell masters
set channel [open $design]
set text [read $channel]
close $channel

set masters {}
if {[string match *.def $design]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        puts stderr "vt_mix.tcl: $design has no COMPONENTS section"
        exit 2
    }
    foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
        lappend masters $master
    }
} else {
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
        if {$master ni {module input output inout wire assign}} { lappend masters $master }
    }
}

# Counts by threshold voltage
# Fill, tap and decap cells hold no logic and are left out of the share.
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set cells 0
set logic 0
set flops 0
set macros 0
foreach master $masters {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R|SRAM)$} $master -> base vt]} {
        incr macros
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $base]} continue
    incr cells
    dict incr counts $vt
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} { incr flops }
    if {![regexp {^(BUF|HB|TIEHI|TIELO)} $base]} { incr logic }
}
if {$cells == 0} {
    puts stderr "vt_mix.tcl: no standard cells found in $design"
    exit 2
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%-24s %s" design $design]
puts [format "%-24s %d" cells $cells]
puts [format "%-24s %d" logic_cells $logic]
puts [format "%-24s %d" sequential_cells $flops]
puts [format "%-24s %d" macros_and_blocks $macros]
foreach vt {L SL R SRAM} {
    puts [format "%-24s %d" cells_$vt [dict get $counts $vt]]
}
puts [format "%-24s %.1f%% (limit %.0f%%)" slvt_share $share $limit]

if {$share > $limit} {
    puts [format "VT MIX FAIL: SLVT share %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
puts "VT MIX PASS"
