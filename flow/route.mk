# ulm routing and final settings, included by config.mk

# global route
# The first pass at a 10% layer adjustment leaves local overflow (8,167 on
# the placement with chains stitched by location), and four rounds of
# rerouting cleared it. The step fails on any overflow that the rounds
# leave, so detailed routing only starts on a clean global route.
export PRE_GLOBAL_ROUTE_TCL = $(ULM_ROOT)/flow/global_route.tcl
export ULM_LAYER_ADJUSTMENT = 0.10
export ULM_CONGESTION_ITERATIONS = 40

# detailed route runs to the router's own end
export SKIP_REPORT_METRICS = 1
