# ------------------------------------------------------------------
# abstract.tcl     Block views of a partition or the top
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Views are timed without input drivers, since a view would count
# the driver into every arc.
set ::sdc_timing_views 1
set abstract_stage [setting ABSTRACT_STAGE final]
if {$abstract_stage eq "final"} {
  set ::clock_tree_built 1
}
load_stage $abstract_stage
if {$abstract_stage eq "final"} {
  read_spef $layout_dir/final.spef
} else {
  estimate_parasitics -placement
}

# The partitions' defaults: M1 and M2 hold no pin, and the top routes
# over them on M3 to M6.
if {![info exists abstract_cover_layers]} {
  set abstract_cover_layers {M1 M2}
}
if {![info exists abstract_whole_cuts]} {
  set abstract_whole_cuts {V3 V4 V5 V6}
}

# Obstructions are the routed shapes as they are. The growth factor
# counts in pitches of each layer, so one pitch merged the lane's
# shapes beside its chain pins into obstructions five tracks wide, and
# the top's wires on 36 chain pins broke the wide-metal spacing against
# them; the default merged the west edge's M6 shapes, 12 nm from each
# pin.
write_abstract_lef -bloat_factor 0 $layout_dir/$design.lef
exec python3 $flow_dir/abstract_cuts.py $layout_dir/$abstract_stage.def \
  $platform/lef/asap7_tech_1x_201209.lef $layout_dir/$design.lef 0.3 \
  [join $abstract_cover_layers ,] [join $abstract_whole_cuts ,] >@ stdout
write_timing_model -library_name ${design}_$corner $layout_dir/${design}_$corner.lib

run_hook abstract
