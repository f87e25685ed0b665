# ------------------------------------------------------------------
# place.tcl        Timing-driven placement and legalization
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage scan
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
global_placement -timing_driven -skip_initial_place -density $place_density \
  -random_seed $place_seed

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
run_hook repair

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place

run_hook place
save_stage place
