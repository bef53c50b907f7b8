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
# Repair with the global route's parasitics (flow/global_route.tcl). In the
# seventh pass the tree step read +0.8 ps and the global route -84.1 ps,
# and nothing repaired in between; detailed routing then lost another
# 45 ps (-129.5 ps on the route), so setup repair here aims 40 ps above
# the clock.
export ULM_GRT_SETUP_MARGIN = 40

# ECO on the routed database (flow/eco.tcl). Its repairs see the extracted
# wires of unchanged nets and no wire on changed ones (EST-0027), so they
# aim above the clock: in the seventh pass the ECO's hold repair ended at
# +10.0 ps and sign-off read -0.3 ps at FF, and setup repair worked 30%
# of the violating endpoints.
export ULM_ECO_SETUP_MARGIN = 10
export ULM_ECO_HOLD_MARGIN = 15
export ULM_ECO_TNS_PERCENT = 100

# detailed route runs to the router's own end
export SKIP_REPORT_METRICS = 1
