# Die and core from the scan netlist's area, unless config.mk fixes them

if {![env_var_exists_and_non_empty DIE_AREA]} {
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

  # A 2:1 die with the core inset by the margin on every side, so
  # (W - 2m) (W / 2 - 2m) = A and W = 3m + sqrt(m^2 + 2A). The core height is
  # rounded to whole rows.
  set margin $::env(ULM_CORE_MARGIN)
  set row_h 0.27
  set core_target [expr {($cell_area + $macro_area) / $::env(ULM_UTILIZATION)}]
  set die_w [expr {3 * $margin + sqrt($margin * $margin + 2 * $core_target)}]
  set rows [expr {round(($die_w / $::env(ULM_ASPECT) - 2 * $margin) / $row_h)}]
  set die_h [expr {2 * $margin + $rows * $row_h}]
  set die_w [expr {$::env(ULM_ASPECT) * $die_h}]
  set core_w [expr {$die_w - 2 * $margin}]
  set core_h [expr {$die_h - 2 * $margin}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

  puts [format "Outline: cells %.1f um2 (%d flops counted as scan flops), macros %.1f um2" \
    $cell_area $flops $macro_area]
  puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f%%" \
    $die_w $die_h $core_w $core_h [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
}
