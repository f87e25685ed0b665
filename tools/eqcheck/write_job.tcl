# ------------------------------------------------------------------
# write_job.tcl       Equivalence job of one level
# ------------------------------------------------------------------

lassign $argv target top clocks libraries findings

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

# An x or an open case in the RTL leaves the netlist free there
set channel [open $findings]
set kinds [lmap line [split [read $channel] "\n"] { lindex $line 0 }]
close $channel
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {$kind in $kinds} { set golden_x dont_care }
}

set channel [open $target w]
puts $channel "input_paths:"
puts $channel {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $channel {  - ['in/net.v', 'in/ref.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "constants: {scan_en: 0}"
puts $channel {hints: ['in/stages']}
puts $channel "threads: 4"
# normalization's final netlist took about 3,000 s of the first hour (four threads)
puts $channel "budget_wall_s: 7200"
puts $channel {report_json: 'report.json'}
puts $channel {log_file: 'eqcheck.log'}

# Glitches between clocks are not looked for where there are several
if {[llength $clocks] > 1} {
    puts $channel "control_rule: off"
}
close $channel
puts "write_job.tcl: $target, golden_x $golden_x"
