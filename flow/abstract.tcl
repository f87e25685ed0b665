# ------------------------------------------------------------------
# abstract.tcl     Block views of a placed partition
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set abstract_stage [setting ABSTRACT_STAGE place]
load_stage $abstract_stage
estimate_parasitics -placement

write_abstract_lef $layout_dir/$design.lef
write_timing_model -library_name ${design}_$corner $layout_dir/${design}_$corner.lib

run_hook abstract
