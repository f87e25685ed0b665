# ------------------------------------------------------------------
# drop_port.tcl       Netlist copy with one top-level output made a wire
# ------------------------------------------------------------------

lassign $argv source top port target

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports]} {
    puts stderr "drop_port.tcl: module $top not found in $source"
    exit 1
}
lassign $ports first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
if {$port ni $names} {
    puts stderr "drop_port.tcl: $top has no port $port"
    exit 1
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last [join $names ", "]]

# Declaration
if {![regsub "\\moutput(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    puts stderr "drop_port.tcl: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
