# Hold after repair for one mode and corner, with the hold buffers' share of the area

source $::env(ULM_VARS)
set mode $::env(ULM_HOLD_MODE)
set corner $::env(ULM_HOLD_CORNER)
set area_limit_pct 10.0

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ULM_HOLD_ODB)
source $::env(ULM_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
source $::env(ULM_HOLD_SDC)

# As in the clock report, scan_en is freed in shift so that OpenSTA times the
# registers behind the clock gates. Hold then also covers the capture paths.
# scan_en stays high throughout shift, so its own paths to the SE pins are
# left out, as sign-off's shift mode leaves them out by case analysis.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# extracted parasitics where the database is routed, else placement estimates
if {[info exists ::env(ULM_SPEF)] && $::env(ULM_SPEF) ne ""} {
  read_spef $::env(ULM_SPEF)
} else {
  estimate_parasitics -placement
}

set slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay min -format end -group_path_count 5

# hold buffers, as named by repair_timing
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set bank_pins {}
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
        dict lappend bank_pins [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold $mode $corner: no standard cell area found"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "Hold report, mode %s, corner %s" $mode $corner]
puts [format "worst hold slack %.1f ps" $slack]
puts [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells (limit %.0f%%)" \
  $hold_count $hold_area $share $cell_area $area_limit_pct]
dict for {bank pins} $bank_pins {
  puts [format "bank %s: %d input pins behind a hold buffer" $bank [llength $pins]]
}
if {![dict size $bank_pins]} {
  puts "bank inputs behind a hold buffer: none"
}

set failures {}
if {$slack < 0} {
  lappend failures [format "hold slack %.1f ps" $slack]
}
if {$share > $area_limit_pct} {
  lappend failures [format "hold buffers %.2f%% of cell area" $share]
}
foreach failure $failures {
  puts "FAIL hold $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS hold $mode $corner"
