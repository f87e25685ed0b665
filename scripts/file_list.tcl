#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# file_list.tcl       RTL file list of one level for synthesis
# ------------------------------------------------------------------

package require json

lassign $argv level output
if {$level eq "" || $output eq ""} {
    puts stderr "usage: file_list.tcl LEVEL OUTPUT"
    exit 2
}

# Design description
set description ""
if {[file exists designs/$level.json]} {
    set description designs/$level.json
} elseif {[file exists design.json]} {
    set channel [open design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    if {[dict get $design top] eq $level} { set description design.json }
}

set files {}
set includes {}
if {$description ne ""} {
    set channel [open $description]
    set design [json::json2dict [read $channel]]
    close $channel
    set files [dict get $design files]
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
        set includes [dict get $design inc]
    }
} else {
    # No description yet: the level's folders under rtl/
    set folders [dict get {
        sre_lane {common lane}
        sre_norm {common norm}
        sre_top  {common lane norm top}
    } $level]
    lappend files rtl/common/sre_pkg.sv
    foreach folder $folders {
        foreach file [lsort [glob -nocomplain rtl/$folder/*.sv]] {
            if {$file ni $files} { lappend files $file }
        }
    }
}

# Synthesis sources
# The project's SRAM model is left out, because synthesis takes the macro from its Liberty view.
set kept {}
foreach file $files {
    if {![string match rtl/* $file] || [string match rtl/macro/* $file]} continue
    if {![file exists $file]} {
        puts stderr "file_list.tcl: $file is listed but missing"
        exit 1
    }
    lappend kept $file
}
if {![llength $kept]} {
    puts stderr "file_list.tcl: no RTL found for $level"
    exit 1
}

set channel [open $output w]
foreach folder $includes { puts $channel "-I $folder" }
foreach file $kept { puts $channel $file }
close $channel
