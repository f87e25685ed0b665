#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# liberty_noenergy.tcl  Liberty copy with every internal_power table zeroed
# ------------------------------------------------------------------

lassign $argv source target
if {$source eq "" || $target eq "" || ![file readable $source]} {
    puts stderr "usage: liberty_noenergy.tcl SOURCE.lib TARGET.lib"
    exit 2
}

set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Zero the values of every table inside an internal_power group
# A values statement may run over several lines, so each line inside the group is rewritten until the statement closes.
set depth 0
set power_depth -1
set in_values 0
set groups 0
set tables 0
set output {}
foreach line $lines {
    if {$power_depth < 0 && [regexp {^\s*internal_power\s*\(} $line]} {
        set power_depth $depth
        incr groups
    }
    if {$power_depth >= 0 && ($in_values || [regexp {^\s*values\s*\(} $line])} {
        if {!$in_values} { incr tables }
        set in_values 1
        set rewritten ""
        set rest $line
        while {[regexp -indices {"[^"]*"} $rest span]} {
            lassign $span first last
            set quoted [string range $rest [expr {$first + 1}] [expr {$last - 1}]]
            set zeros [lmap value [split $quoted ,] { string cat 0 }]
            append rewritten [string range $rest 0 [expr {$first - 1}]] \"[join $zeros ", "]\"
            set rest [string range $rest [expr {$last + 1}] end]
        }
        set line $rewritten$rest
        if {[string first ")" $rest] >= 0} { set in_values 0 }
    }
    lappend output $line
    incr depth [expr {[regexp -all "\\{" $line] - [regexp -all "\\}" $line]}]
    if {$power_depth >= 0 && $depth <= $power_depth} { set power_depth -1 }
}

if {$groups == 0 || $tables == 0} {
    puts stderr "liberty_noenergy.tcl: no internal_power table found in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "liberty_noenergy.tcl: $tables tables in $groups internal_power groups zeroed in $target"
