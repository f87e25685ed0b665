# ------------------------------------------------------------------
# route_check.tcl     Routing rule check of a level's final layout
# ------------------------------------------------------------------
#
# Reads the level's final DEF with the technology LEF, the cells and
# the partitions' views, as sign-off's router check does, and runs the
# router's checker over the whole die as one window. Sign-off's router
# check runs a checker of the same kind in tiles, in two passes with
# two tile sizes; at the top its first pass alone took over five
# hours, and reported markers on lines 2.0 um beyond its tiles' edges,
# which sign-off leaves out by its help on layout (record
# top-rebuilt-whole-run). This check takes seconds a level, and CI
# runs it.
#
# Settings (environment): LEVEL, BUILD, ROUTE_CHECK_DEF (default the
# level's final DEF), ROUTE_CHECK_OUT (folder of the report),
# ROUTE_CHECK_THREADS. Ends 0 with no marker, 1 with any, 2 where it
# can't run.

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

proc refuse {text} {
  puts stderr "route-check $::design: cannot run: $text"
  exit 2
}

set def_file [setting ROUTE_CHECK_DEF $layout_dir/final.def]
set out_dir  [setting ROUTE_CHECK_OUT $build_dir/flat]
set threads  [setting ROUTE_CHECK_THREADS 4]
file mkdir $out_dir
set report $out_dir/route_check_$design.rpt
set result $out_dir/route_check_$design.txt
# A result left by an earlier run must not outlive a run that stops.
file delete $report $result

set inputs $lef_files
foreach {block lef lib_dir} $block_views {
  lappend inputs $lef
}
lappend inputs $def_file
foreach file $inputs {
  if {![file readable $file]} {
    refuse "$file is missing"
  }
}

foreach lef [lrange $inputs 0 end-1] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  refuse "no design was read from $def_file"
}

# Every net counts: the flow's router leaves none unrouted, and a net
# without wires is an open that the checker would not see.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set_thread_count $threads
drt::check_drc -output_file $report -marker_name route_check
if {![file exists $report]} {
  refuse "the checker wrote no report"
}

# The report is read line by line, and a line of any other form stops
# the check.
set channel [open $report]
set text [read $channel]
close $channel
set markers 0
set kinds [dict create]
set kind ""
foreach line [split $text \n] {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    incr markers
    continue
  }
  if {[regexp {^\s*srcs:} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s*bbox = \(\s*[-0-9.]+,\s*[-0-9.]+\)\s*-\s*\(\s*[-0-9.]+,\s*[-0-9.]+\) on Layer (\S+)} $line -> layer]} {
    dict incr kinds "$kind on $layer"
    continue
  }
  refuse "unread line in $report: $line"
}
set stored [[$block findMarkerCategory route_check] getMarkerCount]
if {$stored != $markers} {
  refuse "$markers markers in the report, $stored in the database"
}

set verdict [expr {$markers == 0 && [llength $unrouted] == 0 ? "PASS" : "FAIL"}]
set channel [open $result w]
puts $channel "route-check $design: $verdict, $markers markers, [llength $unrouted] unrouted nets, def $def_file"
dict for {name count} $kinds {
  puts $channel "  $count $name"
}
foreach name [lrange $unrouted 0 19] {
  puts $channel "  unrouted $name"
}
close $channel
puts [exec cat $result]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
