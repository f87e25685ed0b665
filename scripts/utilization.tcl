# ------------------------------------------------------------------
# utilization.tcl     Cell area over core area of one level
# ------------------------------------------------------------------

set level    $::env(LEVEL)
set database $::env(UTIL_DB)

if {![file readable $database]} {
  puts stderr "utilization $level: cannot run: $database is missing"
  exit 2
}
read_db $database

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Fill and decap are both CORE SPACER in the kit and are left out.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  switch [$master getType] {
    CORE_SPACER  { continue }
    CORE_WELLTAP { dict set areas taps [expr {[dict get $areas taps] + $area}] }
    BLOCK        { dict set areas macros [expr {[dict get $areas macros] + $area}] }
    default      { dict set areas cells [expr {[dict get $areas cells] + $area}] }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set cells  [dict get $areas cells]
set taps   [dict get $areas taps]
set macros [dict get $areas macros]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "utilization %-8s core %9.1f um2, cells %9.1f, taps %7.1f, macros %9.1f, utilization %5.1f%%, cells in the free area %5.1f%% (%s)" \
  $level $core_area $cells $taps $macros \
  [expr {100 * ($cells + $taps + $macros) / $core_area}] \
  [expr {100 * ($cells + $taps) / max(1.0, $core_area - $macros)}] \
  [file tail $database]]
