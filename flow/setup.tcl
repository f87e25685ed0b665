# ------------------------------------------------------------------
# setup.tcl        Libraries, design and settings of every stage
# ------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir    [file dirname [file normalize [info script]]]
set repo_dir    [file dirname $flow_dir]
set design      [setting LEVEL sre_lane]
set build_dir   [setting BUILD $repo_dir/build]
set layout_dir  [setting LAYOUT_DIR $build_dir/$design/layout]
set netlist     [setting LAYOUT_NETLIST $build_dir/$design/synth/synth.v]
set sdc_file    [setting LAYOUT_SDC $repo_dir/constraints/${design}_func.sdc]
set platform    [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $layout_dir

set_thread_count 4

source $flow_dir/config/$design.tcl

# ------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------

# A hook file may define hook_STEP procedures for tool settings that
# lie outside the OpenROAD command set.
set hooks [setting LAYOUT_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

proc run_hook {step} {
  if {[llength [info procs hook_$step]]} {
    hook_$step
  }
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef]

proc liberty_files {corner} {
  global platform
  set lib_dir $platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_64x64.lib
  return $files
}

# One corner a session: timing views written with several corners
# loaded all take the slow clock-to-output.
set corner [setting LAYOUT_CORNER SS]

proc read_libraries {} {
  global lef_files block_views corner
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach {block lef lib_dir} $block_views {
    read_lef $lef
    read_liberty $lib_dir/${block}_$corner.lib
  }
}

# ------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------

proc setup_timing {} {
  global platform sdc_file
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *ASRH* DFFL* SDFL* DHL* DLL*}
  run_hook timing
}

proc load_stage {stage} {
  global layout_dir
  read_libraries
  read_db $layout_dir/$stage.odb
  setup_timing
}

proc save_stage {stage} {
  global layout_dir
  write_db  $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc unit_of {name} {
  regsub {^\\} $name {} name
  return [lindex [split $name {./ }] 0]
}

proc summarize_paths {channel scratch selection} {
  report_checks -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
    -fields {} -digits 1 {*}$selection > $scratch
  set input [open $scratch]
  set rows {}
  while {[gets $input line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend rows [list $slack $start $end]
    }
  }
  close $input
  file delete $scratch
  set counts [dict create]
  foreach row $rows {
    lassign $row slack start end
    if {$slack >= 0} continue
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $counts $key]} {
      dict set counts $key [list 0 $slack $start $end]
    }
    lassign [dict get $counts $key] count worst first_start first_end
    dict set counts $key [list [expr {$count + 1}] $worst $first_start $first_end]
  }
  puts $channel [format "%-32s %6s %9s  %s" "units" "paths" "worst" "worst path"]
  foreach key [dict keys $counts] {
    lassign [dict get $counts $key] count worst start end
    puts $channel [format "%-32s %6d %9.1f  %s -> %s" $key $count $worst $start $end]
  }
  foreach row [lrange $rows 0 19] {
    puts $channel [format "%9.1f  %s -> %s" {*}$row]
  }
}

# The worst path of each endpoint is listed, and paths are counted by
# the units that they start and end in, so that a report names the
# logic behind a miss rather than its last gate.
proc report_stage {stage} {
  global layout_dir
  set report $layout_dir/$stage.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report

  set paths $layout_dir/$stage.paths
  set channel [open $paths w]
  puts $channel "All endpoints"
  summarize_paths $channel $paths.full {}
  puts $channel "\nRegister to register"
  summarize_paths $channel $paths.full [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  close $channel

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set vt_line [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
  set channel [open $report a]
  puts $channel $vt_line
  close $channel

  puts "$stage:"
  puts $vt_line
  report_wns -digits 1
  report_tns -digits 1
  report_design_area
}
