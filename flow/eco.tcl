# Timing and electrical ECO on the routed database

source $::env(ULM_VARS)
set results $::env(RESULTS_DIR)
set reports $::env(ULM_ECO_REPORTS)
file mkdir $reports
# The round's input database, its detailed routing report and its margins
# come from the stage (flow/flow.mk): the first round reads the routed
# database, the second the first round's result.
set input $::env(ULM_ECO_INPUT)
foreach name {ULM_ECO_INPUT_DRC ULM_ECO_ROUND} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: $name is not set"
  }
}
switch -- $::env(ULM_ECO_ROUND) {
  1 { set prefix ULM_ECO }
  2 { set prefix ULM_ECO2 }
  default { error "eco: no round $::env(ULM_ECO_ROUND)" }
}
set setup_margin $::env(${prefix}_SETUP_MARGIN)
set hold_margin $::env(${prefix}_HOLD_MARGIN)
puts "eco round $::env(ULM_ECO_ROUND): [file tail $input], setup margin $setup_margin ps, hold margin $hold_margin ps"

# unfinished route
# With the stop after the router's first round (flow/route.mk), the database
# still holds that round's violations, and the ECO's own detailed route
# would be one more full round over all of them. The stage then passes the
# routed database on unchanged and says so.
# ULM_ECO_SKIP, when set, gives the reason to pass the routed database on
# unrepaired; the stage prints it, and the run's record must say so.
if {[info exists ::env(ULM_ECO_SKIP)] && [string trim $::env(ULM_ECO_SKIP)] ne ""} {
  file copy -force $input $::env(RESULTS_DIR)/5_route.odb
  puts "eco skipped: $::env(ULM_ECO_SKIP); 5_route.odb is [file tail $input] unchanged"
  exit 0
}
set drc_report $::env(ULM_ECO_INPUT_DRC)
if {![file exists $drc_report]} {
  error "no detailed routing report at $drc_report"
}
set file [open $drc_report]
set route_violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$route_violations > 0} {
  file copy -force $input $results/5_route.odb
  puts "eco skipped: detailed routing left $route_violations violations, so 5_route.odb is [file tail $input] unchanged"
  exit 0
}

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $input
source $::env(ULM_ROOT)/flow/setup.tcl
# The cells that the flow bars (DONT_USE_CELLS, flow/flow.mk) are barred here
# too: the platform's steps set them, this script is not one of them. Without
# it the sixth pass's ECO (6b) drove long routes with HB1xp67 repair buffers
# (wire37145: 46.2 fF against its 23.0 fF limit, 448 ps on the worst path).
if {![info exists ::env(DONT_USE_CELLS)] || [string trim $::env(DONT_USE_CELLS)] eq ""} {
  error "eco: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ULM_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics for both corners. The kit has one set of extraction
# rules, so both corners read the same SPEF, as in the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_before.spef
read_spef -corner slow $reports/eco_before.spef
read_spef -corner fast $reports/eco_before.spef

proc eco_figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $cap]
}
eco_figures before
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_before.rpt

# Only cells that the repairs add or resize may move. Each placed cell is
# locked, and its master and the net on each of its pins are kept to find
# what the repairs changed.
remove_fillers
set block [ord::get_db_block]
proc cell_signature {inst} {
  set signature [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend signature [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $signature
}
set locked [dict create]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] [cell_signature $inst]
  }
}
set cells_before [llength [$block getInsts]]

# The incremental global route takes the route stage's layer adjustments,
# so that the new guides ask of each layer what the routed nets were given.
# The routed nets' wires count as fixed usage and already fill some edges
# past the global router's capacity, which no rerouting of the changed nets
# can clear: without -allow_congestion the router adds neighbouring nets and
# reroutes again while any overflow is left (the release run's ECO ran 1 h
# 38 min so and was stopped). The rounds are bounded, the overflow that is
# left is printed, and detailed routing resolves it; its own report (below)
# is the measure.
source [file join $::env(ULM_ROOT) flow route_layers.tcl]
ulm_route_layers
global_route -start_incremental

# Setup and slew with scan_en held low, as in the functional mode. Hold then
# sees scan_en free, without scan_en's own paths, which both sign-off modes
# hold constant.
# Margins: flow/route.mk.
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ULM_ECO_TNS_PERCENT)
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# A resized cell keeps its origin and its lock, and may now overlap its
# neighbours, and a clone may take its original's lock: every new or
# changed cell is unlocked so that legalization can move it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && ![dict exists $locked $name]} {
    continue
  }
  if {![dict exists $existing $name] || [cell_signature $inst] ne [dict get $locked $name]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# The wires of every net on a new, resized, moved or rewired cell are
# destroyed, so that detailed routing draws them again to the cells' pins.
set rewired [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new or changed, wires of [dict size $rewired] nets destroyed"

set eco_grt_start [clock seconds]
global_route -end_incremental -allow_congestion -resistance_aware -verbose \
  -congestion_iterations 10 \
  -congestion_report_file $reports/eco_congestion.rpt
puts "eco: incremental global route took [expr {[clock seconds] - $eco_grt_start}] s"

# Every other signal wire goes too, and detailed routing draws all nets
# again along their guides (the changed nets' new ones, the others' from the
# route stage). With the unchanged nets' wires kept, the detailed route of
# this block's first ECO on a clean route reached 1,963,514 violations at 40%
# of its first round and 44 GB, and was stopped.
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco: wires of all $destroyed routed signal nets destroyed, $unguided nets with pins and no guide"

puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
eco_figures "after repair, before routing"

# Same router settings as the route stage
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
