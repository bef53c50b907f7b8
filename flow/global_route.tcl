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
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
exit
