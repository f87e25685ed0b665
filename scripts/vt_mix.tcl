#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# vt_mix.tcl          SLVT share of a netlist or placed design
# ------------------------------------------------------------------

# Exit 0 within the limit, 1 over it, and 2 where the design is missing
# or a statement of it can't be read, so that no unread cell passes.

set limit 35.0

proc unreadable {message} {
    puts "VT MIX ERROR: $message"
    exit 2
}

lassign $argv design
if {$design eq "" || ![file readable $design]} {
    unreadable "no readable netlist or DEF given ($design)"
}

set channel [open $design]
set text [read $channel]
close $channel

# ==================================================================
# DEF
# ==================================================================

# Every entry of COMPONENTS is "- NAME MASTER" with optional "+" parts,
# and their count equals the section's own.
proc def_masters {text} {
    if {![regexp -indices {(?:^|\n)COMPONENTS\s+(\d+)\s*;} $text header count_at]} {
        unreadable "no COMPONENTS section"
    }
    set declared [string range $text {*}$count_at]
    set start [expr {[lindex $header 1] + 1}]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$end < 0} {
        unreadable "COMPONENTS has no END"
    }
    set masters {}
    foreach entry [split [string range $text $start $end] ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {![regexp {^-\s+\S+\s+(\S+)(?:\s+\+\s.*)?$} $entry -> master]} {
            unreadable "component entry can't be read: [string range $entry 0 79]"
        }
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        unreadable "COMPONENTS declares $declared entries and holds [llength $masters]"
    }
    return $masters
}

# ==================================================================
# Verilog
# ==================================================================

# Each statement of a flat structural netlist is a module header, a
# declaration, an assignment or a cell instance. An escaped name may
# hold any character but white space, so it is replaced first.
set name_pattern {(?:ESCAPED|[A-Za-z_][A-Za-z0-9_$]*)}
set module_pattern [string map [list NAME $name_pattern] \
    {^module\s+(NAME)\s*(?:#\s*\(.*\)\s*)?(?:\(.*\))?$}]
set instance_pattern [string map [list NAME $name_pattern] \
    {^(NAME)\s+(?:#\s*\(.*\)\s*)?NAME\s*(?:\[[^]]*\]\s*)?\(.*\)$}]

proc netlist_masters {text} {
    global module_pattern instance_pattern
    regsub -all {\\\S+} $text { ESCAPED } text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all {(?n)^\s*`.*$} $text {} text

    set modules {}
    set instances {}
    set open 0
    set number 0
    foreach statement [split $text ";"] {
        incr number
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
            if {!$open} {
                unreadable "endmodule without module in statement $number"
            }
            set open 0
            set statement $rest
        }
        if {$statement eq ""} continue
        set excerpt [string range [regsub -all {\s+} $statement { }] 0 79]
        if {[regexp $module_pattern $statement -> module]} {
            if {$open} {
                unreadable "module inside a module in statement $number: $excerpt"
            }
            set open 1
            lappend modules $module
            continue
        }
        if {!$open} {
            unreadable "statement $number lies outside a module: $excerpt"
        }
        if {[regexp {^(input|output|inout|wire|tri|supply0|supply1|reg|parameter|localparam|assign)\M} $statement]} continue
        if {[regexp $instance_pattern $statement -> master]} {
            if {$master eq "ESCAPED"} {
                unreadable "instance of an escaped cell name in statement $number: $excerpt"
            }
            lappend instances $master
            continue
        }
        unreadable "statement $number can't be read: $excerpt"
    }
    if {$open} {
        unreadable "the last module has no endmodule"
    }
    if {![llength $modules]} {
        unreadable "no module"
    }
    foreach master [lsort -unique $instances] {
        if {$master in $modules} {
            unreadable "$master is both a module and a cell here; the count needs a flat netlist"
        }
    }
    return $instances
}

if {[string match *.def $design]} {
    set masters [def_masters $text]
} else {
    set masters [netlist_masters $text]
}

# ==================================================================
# Counts by threshold voltage
# ==================================================================

# Fill, tap and decap cells hold no logic and are left out of the share.
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set cells 0
set left_out 0
set logic 0
set flops 0
set blocks [dict create]
foreach master $masters {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R|SRAM)$} $master -> base vt]} {
        if {[string match *ASAP7* $master]} {
            unreadable "$master has no threshold voltage that the count knows"
        }
        dict incr blocks $master
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
        incr left_out
        continue
    }
    incr cells
    dict incr counts $vt
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} { incr flops }
    if {![regexp {^(BUF|HB|TIEHI|TIELO)} $base]} { incr logic }
}
if {$cells == 0} {
    unreadable "no standard cells found in $design"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%-24s %s" design $design]
puts [format "%-24s %d" cells $cells]
puts [format "%-24s %d" fill_tap_decap_left_out $left_out]
puts [format "%-24s %d" logic_cells $logic]
puts [format "%-24s %d" sequential_cells $flops]
puts [format "%-24s %d (%s)" macros_and_blocks [tcl::mathop::+ 0 {*}[dict values $blocks]] [lsort [dict keys $blocks]]]
foreach vt {L SL R SRAM} {
    puts [format "%-24s %d" cells_$vt [dict get $counts $vt]]
}
puts [format "%-24s %.1f%% (limit %.0f%%)" slvt_share $share $limit]

if {$share > $limit} {
    puts [format "VT MIX FAIL: SLVT share %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
puts "VT MIX PASS"
