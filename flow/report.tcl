# Placement report: slow-corner timing, cells, area, and a trial of the tree and hold repair

# The flow's variables name its scripts relative to its own folder.
source $::env(ULM_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ULM_ROOT)/constraints/ulm_func.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_ulm_place.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc cell_counts {block} {
  set counts [dict create cells 0 area 0.0 taps 0 macros 0 L 0 R 0 SL 0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* [$master getName]]} {
      dict incr counts taps
    } else {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
      }
    }
  }
  return $counts
}

# timing at the slow corner, ideal clocks
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -slack_max 0 -sort_by_slack]
set tns 0.0
foreach path $paths {
  set tns [expr {$tns + [get_property $path slack]}]
}
set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1]
line [format "Setup at the slow corner: WNS %.1f ps, TNS %.1f ps over %d failing endpoints" \
  [expr {min(0.0, [get_property $worst slack])}] $tns [llength $paths]]
# The worst path of each start and end family, bus bits folded together, so
# that one wide register does not fill the list. Each is written out in full.
line "Worst paths at the slow corner, one for each start and end family:"
line [format "  %8s  %6s  %-50s  %s" slack levels startpoint endpoint]
set families {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  set family [regsub -all {\[\d+\]} "[get_full_name $from] [get_full_name $to]" {[*]}]
  if {![dict exists $families $family] && [dict size $families] < 15} {
    dict set families $family [list $from $to [get_property $path slack] [expr {[llength [get_property $path points]] / 2}]]
  }
}

# Each report_checks frees the paths found above, so they are written out
# only once the list is complete.
set details $::env(REPORTS_DIR)/3_ulm_worst_paths.rpt
close [open $details w]
dict for {family worst} $families {
  lassign $worst from to slack levels
  line [format "  %8.1f  %6d  %-50s  %s" $slack $levels [get_full_name $from] [get_full_name $to]]
  report_checks -path_delay max -scenes slow -through $from -to $to -fields {fanout} >> $details
}

# cells, area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synthesized [cell_counts [[$synth_db getChip] getBlock]]
set placed [cell_counts $block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_area [expr {16 * [$macro_master getWidth] * [$macro_master getHeight] / double($dbu * $dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[dict get $placed taps] * [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
line [format "Cells after synthesis: %d (%.1f um2)" [dict get $synthesized cells] [dict get $synthesized area]]
line [format "Cells after placement: %d (%.1f um2), LVT %d, RVT %d, SLVT %d (%.1f%%), plus %d taps and %d macros" \
  [dict get $placed cells] [dict get $placed area] [dict get $placed L] [dict get $placed R] [dict get $placed SL] \
  [expr {100.0 * [dict get $placed SL] / [dict get $placed cells]}] [dict get $placed taps] [dict get $placed macros]]
line [format "Core %.3f x %.3f um, utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ([dict get $placed area] + $tap_area + $macro_area) / $core_area}]]

# rectangles for the layout picture
set rects [open $::env(OBJECTS_DIR)/3_place.rects w]
puts $rects "dbu $dbu"
set die [$block getDieArea]
puts $rects "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
  set box [$inst getBBox]
  puts $rects "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $rects "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $rects "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $rects

# What the next stage will add: a clock tree and hold buffers, built here in
# memory on the placed design and never written back.
set before [dict get $placed cells]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
read_sdc $::env(ULM_ROOT)/constraints/ulm_func.sdc
estimate_parasitics -placement
set tree [expr {[dict get [cell_counts $block] cells] - $before}]
repair_timing -hold -hold_margin 0
set hold [expr {[dict get [cell_counts $block] cells] - $before - $tree}]
line [format "Predicted by a trial tree and hold repair: %d tree buffers, %d hold buffers, %d cells in all" \
  $tree $hold [dict get [cell_counts $block] cells]]
close $report
