# ------------------------------------------------------------------
# sre_top_func.sdc    Top-level constraints, functional mode
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Both clocks are timed together, axi_clk rising on every second clk edge
create_clock -name clk     -period 740.7  [get_ports clk]
create_clock -name axi_clk -period 1481.4 -waveform {0 740.7} [get_ports axi_clk]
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

# Functional mode holds the scan enable low, so scan muxes and clock gate test pins stay static
set_case_analysis 0 [get_ports scan_en]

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

set core [at_mean_arrival clk]
set bus  [at_mean_arrival axi_clk]

# Receive ports, data and credits
set_port_budget $core 300 {rx*}

# Egress, data and ready
set_port_budget $core 300 {eg_*}

# AXI4-Lite on the bus clock
set_port_budget $bus 590 {s_axi_*}

# Scan ports, idle in this mode
# Chain 0 holds the bus clock's flops, the other chains the core clock's
set_port_budget $bus  300 {scan_in[0] scan_out[0]}
set core_chains {}
for {set chain 1} {$chain < 48} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core 300 $core_chains

# ==================================================================
# Scan
# ==================================================================

# Paths from the scan inputs are false here, because the held scan enable keeps every chain from capturing them
set_false_path -from [get_ports scan_in*]

# Paths to the scan outputs are false here, because with the scan enable held they carry no functional data
set_false_path -to [get_ports scan_out*]

# ==================================================================
# Resets
# ==================================================================

# Each reset is asynchronous and must reach its synchronizers within one core cycle
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# Release is resolved by the synchronizers, so the raw resets have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
