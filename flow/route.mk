# ulm routing and final settings, included by config.mk

# global route
# The platform's 25% layer adjustment left 145,000 gcell overflows after
# placement, most along the bank row's south edge and in the channels, and
# over 20 rounds of rerouting did not clear them. The project's own step routes
# at 10% and lets detailed routing resolve what it can.
export PRE_GLOBAL_ROUTE_TCL = $(ULM_ROOT)/flow/global_route.tcl
export ULM_LAYER_ADJUSTMENT = 0.10
export ULM_CONGESTION_ITERATIONS = 0

# detailed route
# With the overflow above, the first round of the first pass took 64 minutes
# and left 370,000 violations, and each later round works over all of them.
# The router stops after its first round (round 0), and sign-off counts what
# is left.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_REPORT_METRICS = 1
