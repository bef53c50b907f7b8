# Starting utilization of the frozen outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Each flop is counted as the scan flop that will replace it.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core [split $::env(CORE_AREA)]
set core_w [expr {[lindex $core 2] - [lindex $core 0]}]
set core_h [expr {[lindex $core 3] - [lindex $core 1]}]
puts [format "Outline: cells %.1f um2 (%d flops counted as scan flops), macros %.1f um2" \
  $cell_area $flops $macro_area]
puts [format "Outline: die %s, core %.3f x %.3f um, starting utilization %.2f%%" \
  $::env(DIE_AREA) $core_w $core_h [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
