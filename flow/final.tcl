# ------------------------------------------------------------------
# final.tcl        Extraction, final views and report
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $layout_dir/repair.odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Fill went in before detailed routing. Placement blockages served the
# placer alone, and DEF cannot hold one that is soft and partial.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose
check_antennas

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The database and DEF are written first, as extraction drops the
# router's patches. The rules hold one RC corner, which serves every
# timing corner.
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# The wires are read back from the SPEF, which the wire settings of the
# constraints leave in place. Port delays count from the mean clock
# arrival, taken when the constraints are read, so they are read on
# the extracted wires.
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------

write_verilog -remove_cells $fill_masters $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

report_stage final
foreach timing_corner $timing_corners {
  report_checks -path_delay min_max -corner $timing_corner -format slack_only >> $layout_dir/final.rpt
  report_checks -path_delay min_max -corner $timing_corner -format slack_only
}
report_clock_skew
