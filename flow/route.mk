# ulm routing and final settings, included by config.mk

# global route
# The first pass at a 10% layer adjustment leaves local overflow (8,167 on
# the placement with chains stitched by location), and four rounds of
# rerouting cleared it. The step fails on any overflow that the rounds
# leave, so detailed routing only starts on a clean global route.
export PRE_GLOBAL_ROUTE_TCL = $(ULM_ROOT)/flow/global_route.tcl
export ULM_LAYER_ADJUSTMENT = 0.10
# Detailed routing of the fourth pass began with 115,423 violations, most
# of them end-of-line keep-outs and shorts on M2, and took 14 rounds of
# 9 to 27 min to reach 1,733. Guides that ask less of M2 and M3 leave the
# router room at the pins; the tree database of the fourth pass routed
# globally with these with no overflow (1.78 mm of wire, runs/fourth_pass.rst).
export ULM_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3
export ULM_CONGESTION_ITERATIONS = 40

# detailed route runs to the router's own end
export SKIP_REPORT_METRICS = 1
