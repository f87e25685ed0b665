# ------------------------------------------------------------------
# sre_top_shift.sdc   Top-level constraints, scan shift mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Both clocks shift at 100 MHz with aligned edges
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Paths between the clocks add the chip's 20 ps tolerance on the skew between the clk and axi_clk pins
set_clock_uncertainty -setup 42 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 42 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  28 -from [get_clocks axi_clk] -to [get_clocks clk]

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
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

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

# The tester takes a fifth of the 10 ns shift cycle at every port
set core [at_mean_arrival clk]
set bus  [at_mean_arrival axi_clk]

# Receive ports, egress and AXI4-Lite
set_port_budget $core 2000 {rx* eg_*}
set_port_budget $bus  2000 {s_axi_*}

# Scan chains
# Chain 0 holds the bus clock's flops, the other chains the core clock's
set_port_budget $bus  2000 {scan_in[0] scan_out[0]}
set core_chains {}
for {set chain 1} {$chain < 48} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core 2000 $core_chains

# ==================================================================
# Resets
# ==================================================================

# Each reset is asynchronous and must reach its synchronizers within one core cycle
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# Release is resolved by the synchronizers, so the raw resets have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
