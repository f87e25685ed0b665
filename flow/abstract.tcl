# ------------------------------------------------------------------
# abstract.tcl     Block views of a placed partition
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set abstract_stage [setting ABSTRACT_STAGE place]
load_stage $abstract_stage
estimate_parasitics -placement

# Each view is written in a session of one corner, because with
# several loaded every view takes the slow clock-to-output.
write_abstract_lef $layout_dir/$design.lef
write_timing_model -library_name ${design}_SS $layout_dir/${design}_SS.lib

run_hook abstract
