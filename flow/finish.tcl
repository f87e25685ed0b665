# ------------------------------------------------------------------
# finish.tcl       Fill, extraction, final views and report
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

define_corners {*}$timing_corners
foreach lef $lef_files {
  read_lef $lef
}
foreach timing_corner $timing_corners {
  foreach lib [liberty_files $timing_corner] {
    read_liberty -corner $timing_corner $lib
  }
}
read_db $layout_dir/route.odb
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

save_stage final
write_verilog -remove_cells $fill_masters $layout_dir/final.v

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

report_stage final
foreach timing_corner $timing_corners {
  report_checks -path_delay min_max -corner $timing_corner -format slack_only >> $layout_dir/final.rpt
  report_checks -path_delay min_max -corner $timing_corner -format slack_only
}
report_clock_skew
