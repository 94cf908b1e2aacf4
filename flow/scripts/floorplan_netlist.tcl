# NETLIST CLEAN-UP
# Dead logic and the synthesis buffers go before the floorplan, as they did when the outline was
# sized from the frozen netlist, so that every build starts from the same cells.
eliminate_dead_logic
remove_buffers

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::info FLW 401 [format "Cells %.0f um2 with scan flops, macros %.0f um2, %.2f%% of the fixed %.2f x %.2f um core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
