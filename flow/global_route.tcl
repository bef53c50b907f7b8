# Global routing, run in place of the platform's step

# The platform's step ends with an incremental route after power recovery,
# and its layer adjustment comes from the floorplan. This step routes with
# the project's adjustment and rounds of rerouting, fails on any overflow
# left, writes the stage's results and ends the step.
source [file join [file dirname [info script]] route_layers.tcl]
ulm_route_layers

set_propagated_clock [all_clocks]
pin_access
# Rerouting rounds weigh each net's resistance: without it, the rounds that
# cleared M2's overflow detoured the LSU grant's long nets (global-route
# estimate -493.0 ps, against -88.4 ps with it on the same tree database,
# runs/fifth_pass.rst).
global_route -congestion_iterations $::env(ULM_CONGESTION_ITERATIONS) -verbose -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "global route, before repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair with the global route's parasitics, as in functional mode
# (scan_en low): slew and capacitance with the flow's margins, then setup
# aiming ULM_GRT_SETUP_MARGIN above the clock (flow/route.mk). Each repair
# is legalized and its changed nets routed again. Hold was repaired after
# the tree, and the ECO repairs it on the extracted route.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_case_analysis 0 [get_ports scan_en]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(ULM_GRT_SETUP_MARGIN)
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement
estimate_parasitics -global_routing
puts "global route, after repair (scan_en low):"
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
puts "global route, after repair (scan_en free):"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "global route, after repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
exit
