# ------------------------------------------------------------------
# synth.tcl           Synthesis of one level at the slow corner
# ------------------------------------------------------------------

lassign $argv top file_list sdc out libraries blackboxes

set_thread_count 4

# ==================================================================
# Libraries
# ==================================================================

# LVT comes first and SLVT second, and the SRAM view is last because the first file sets the units
foreach library $libraries {
    read_liberty $library
}

# DFFHQx4 has no scan twin, and scan flops, latches and SLVT flops are not for synthesis to pick
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DHL* DLL* ICG* *_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# The RVT library is read only for the clock gate that the wrapper instantiates
unset_dont_use ICGx1_ASAP7_75t_R

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ==================================================================
# Registers
# ==================================================================

# Registers keep their names, values and polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ==================================================================
# Design
# ==================================================================

set files {}
set options {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^-I\s*(\S+)$} $line -> folder]} {
        lappend options -include $folder
    } else {
        lappend files $line
    }
}
close $channel

foreach box $blackboxes {
    lappend options -blackbox $box
}

read_rtl -top $top -ignore_assertions {*}$options $files

# ==================================================================
# Constraints
# ==================================================================

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ==================================================================
# Synthesis
# ==================================================================

# Port delays count from the mean clock arrival at the registers, so the estimate puts no tree depth at the ports.
# A late derate 5% over that of layout leaves the room that placement and repair lose.
set_layout_estimate -figures {latency 0 derate 0.05}

synthesize -effort medium -stages $out/stages -removed $out/removed.tsv

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_cell_usage             > $out/cell_usage.txt
report_check_types            > $out/check_types.txt
report_self_check             > $out/self_check.txt

write_netlist $out/synth.v
write_register_record $out/registers.tsv
