# ------------------------------------------------------------------
# scan_shift.tcl      Netlist of a layout database for simulation
# ------------------------------------------------------------------

foreach name {SCAN_ODB SCAN_NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "scan_shift.tcl: $name is not set"
    exit 1
  }
}

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
