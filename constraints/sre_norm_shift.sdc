# ------------------------------------------------------------------
# sre_norm_shift.sdc  Normalization constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clock
# ==================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# Shift mode holds the scan enable high, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Drivers and loads
# ==================================================================

# Timing views are written without drivers, because the view would count the driver into every arc
if {![info exists ::sdc_timing_views] || !$::sdc_timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl

proc set_port_budget {reference delay patterns} {
    foreach direction {input output} {
        set ports [get_ports -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        set_${direction}_delay {*}$reference -max $delay $ports
        set_${direction}_delay {*}$reference -min 0      $ports
    }
}

# The tester and the top take a fifth of the 10 ns shift cycle at every port
set core     [at_mean_arrival clk]
set boundary 2000

# Chain input from lane 3 and statistics links from every lane
set_port_budget $core $boundary {cin_*}
set_port_budget $core $boundary {st_*}

# Egress to the top's output registers
set_port_budget $core $boundary {eg_*}

# Synchronized reset, configuration and status
set_port_budget $core $boundary {rst_n cfg_* sts_*}

# Scan chains
set_port_budget $core $boundary {scan_in* scan_out*}
